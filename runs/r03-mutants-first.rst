r03: first mutant run
=====================

Run on commit ce9f659 (``--only mutants,coverage``, 200 s). Coverage passed
(lines and branches over 90%). The mutant check failed: 23 of 30 drawn over
all modules were caught (the bar is 26); in control logic the bar of 14 of
20 was met, with two counter survivors in the engine's window count.

::

   FAIL  mutants      1 of 2 items passed, 200 s
         fail all: 76.667 % (at least 85), 23 of 30 caught

The survivors and the test that each calls for:

=====================================================  ============================================
survivor                                               test added
=====================================================  ============================================
staged template bit of channel 3 stuck at 1            patterns and complements read back from
                                                       every staged register of every channel
sample FIFO empty compare, one Gray bit stuck at 0     the ADC clock stops right after the last
                                                       sample that a window needs
MBIST collar bus valid inverted; BIST clock stuck      see r05
link receiver address bit 7 stuck at 0                 writes and reads at 0x80 to 0xFF
MBIST hold missing from the link transmitter reset     MBIST started with records queued on a
                                                       stalled link; LINK_DISCARDS checked
section 1 saturation flag lost                         section 1 saturated alone
=====================================================  ============================================

The design was not changed for any survivor.
