# record count of the subtraction engine; the wait limit is the number of
# cycles an offered record may wait for the arbiter
FORMAL_DIR := build/formal
WAIT_LIMIT ?= 54

.PHONY: record-count

record-count: formal/record_count.py formal/record_count.sby formal/record_count.sv
	python3 formal/record_count.py --wait-limit $(WAIT_LIMIT) --work $(FORMAL_DIR)/record_count_wait$(WAIT_LIMIT)
