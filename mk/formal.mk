# Formal proof of the tag allocator

FORMAL_DIR := $(BUILD)/formal
FORMAL_JOBS ?= 4

.PHONY: formal

# Every proof and cover task must pass and lookup_fault must fail at the lookup-bank
# assertion. Every other status, a time-out included, fails the target. Each task gets its
# own sby, because sby runs out of select() file descriptors when it holds all the tasks, and
# its time-out counts from the start of the run, not of the task. A time-out of the whole sby
# stops a run that hangs after the task's own 1,800 s time-out, as sby was seen to do.
formal:
	@command -v sby > /dev/null || { echo "formal: sby is not installed"; exit 1; }
	@test $(FORMAL_JOBS) -ge 1 -a $(FORMAL_JOBS) -le 8 || { echo "formal: FORMAL_JOBS must be 1 to 8"; exit 1; }
	@mkdir -p $(FORMAL_DIR)
	@start=$$(date +%s); \
	prefix=$(abspath $(FORMAL_DIR))/tag_allocator; \
	cd tests/formal; \
	tasks=$$(sby --dumptasks tag_allocator.sby) || { echo "formal: cannot list the tasks"; exit 1; }; \
	echo "formal: running $$(echo $$tasks | wc -w) tasks with $(FORMAL_JOBS) jobs in $(FORMAL_DIR)"; \
	rm -rf $$prefix\_*; \
	echo $$tasks | tr ' ' '\n' \
	  | TMPDIR=/tmp xargs -P $(FORMAL_JOBS) -I {} timeout -k 60 2000 sby -f -j 1 -d $$prefix\_{} tag_allocator.sby {} 2>&1 \
	  | tee $$prefix.log \
	  | grep --line-buffered -E "DONE|waiting for solver|failed assertion"; \
	sby_status=$${PIPESTATUS[2]}; \
	seconds=$$(( $$(date +%s) - start )); \
	failed=0; \
	for size in 768 1024; do \
	  proved=0; \
	  total=0; \
	  for task in $$(echo $$tasks | tr ' ' '\n' | grep "^tags$${size}_check") cover$$size; do \
	    total=$$(( total + 1 )); \
	    status=$$(cut -d' ' -f1 $$prefix\_$$task/status 2>/dev/null); \
	    if [ "$$status" = PASS ]; then proved=$$(( proved + 1 )); else echo "formal $$task: FAIL, status $${status:-missing}"; failed=1; fi; \
	  done; \
	  echo "formal TAGS=$$size: $$proved of $$total proof and cover tasks pass"; \
	  if [ $$total -lt 2 ]; then echo "formal TAGS=$$size: FAIL, no proof tasks"; failed=1; fi; \
	done; \
	line=$$(grep -n 'assert (grant_avoids_lookup\[lane\])' tag_allocator_props.sv | cut -d: -f1); \
	status=$$(cut -d' ' -f1 $$prefix\_lookup_fault/status 2>/dev/null); \
	if [ "$$status" = FAIL ] && [ -n "$$line" ] && grep -q "lookup_fault.*failed assertion .*tag_allocator_props.sv:$$line\." $$prefix.log; then \
	  echo "formal lookup_fault: caught by the lookup-bank assertion at line $$line"; \
	else \
	  echo "formal lookup_fault: FAIL, status $${status:-missing}, not caught at the lookup-bank assertion"; failed=1; \
	fi; \
	if [ $$sby_status -ne 0 ] || [ $$failed -ne 0 ]; then echo "formal: FAIL after $$seconds s, see $$prefix.log"; exit 1; fi; \
	echo "formal: every task as expected, $$seconds s"
