# record count of the subtraction engine; the wait limit is the number of
# cycles an offered record may wait for the arbiter
FORMAL_DIR := build/formal
WAIT_LIMIT ?= 54

.PHONY: record-count record-wait record-credit

record-count: formal/record_count.py formal/record_count.sby formal/record_count.sv
	python3 formal/record_count.py --wait-limit $(WAIT_LIMIT) --work $(FORMAL_DIR)/record_count_wait$(WAIT_LIMIT)

# the arbiter's side: every offered record is taken within the wait limit,
# given the engine's credit rule
record-wait: formal/record_wait.py formal/record_wait.sby formal/record_wait.sv
	python3 formal/record_wait.py --wait-limit $(WAIT_LIMIT) --work $(FORMAL_DIR)/record_wait$(WAIT_LIMIT)

# the engine's credit rule, given the wait limit
record-credit: formal/record_credit.py formal/record_credit.sby formal/record_credit.sv
	python3 formal/record_credit.py --wait-limit $(WAIT_LIMIT) --work $(FORMAL_DIR)/record_credit_wait$(WAIT_LIMIT)
