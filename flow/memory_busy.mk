# Release 1.6: busy share of every SRAM port in the plain and SE workloads, from a monitor bound to
# the macro models in the part's testbench

.PHONY: bypass-memory-busy bypass-memory-busy-fault

bypass-memory-busy: bypass-source
	sh scripts/memory_busy.sh $(bypass_DESIGN) $(bypass_BUILD)/memory_busy

# The same testbench built without the monitor, which must fail for want of a table
bypass-memory-busy-fault: bypass-source
	! MEMORY_BUSY_MONITOR= MEMORY_BUSY_TESTS=plain_block sh scripts/memory_busy.sh $(bypass_DESIGN) \
	    $(bypass_BUILD)/memory_busy_fault > $(bypass_BUILD)/memory_busy_fault.log 2>&1
	cat $(bypass_BUILD)/memory_busy_fault.log
	grep -q 'FAIL memory_busy: plain_block printed 0 of 14 port rows' $(bypass_BUILD)/memory_busy_fault.log
