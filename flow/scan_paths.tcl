# The kit's scan flops check SCD against the clock whatever SCE holds, so
# case analysis on scan_en leaves every shift path timed in the functional
# modes, across clock domains too. They are timed in the shift mode alone.
set_false_path -to [get_pins */SCD]
