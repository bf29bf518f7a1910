# four-state check of the control outputs after both resets, on the RTL

XCHECK_BUILD = $(BUILD)/xcheck

# $(call xcheck_run,RUN,PLUSARGS)
xcheck_run = $(SIM) -f $(XCHECK_BUILD)/files.f --top xcheck_tb --seed $(SEED) --timescale 1ns/1ps $(2) \
	> $(XCHECK_BUILD)/$(1).log 2>&1

.PHONY: xcheck xcheck-bad xcheck-files
xcheck-files:
	mkdir -p $(XCHECK_BUILD)
	printf '%s\n' +define+FUNCTIONAL $(addprefix -v ,$(KIT_MODELS)) $(TOP_RTL) tests/xcheck/xcheck_tb.sv \
	  > $(XCHECK_BUILD)/files.f

xcheck: xcheck-files
	$(call xcheck_run,xcheck,) || { tail -20 $(XCHECK_BUILD)/xcheck.log; echo "xcheck failed"; exit 1; }
	grep -qx 'XCHECK PASS' $(XCHECK_BUILD)/xcheck.log || { tail -20 $(XCHECK_BUILD)/xcheck.log; exit 1; }
	grep '^xcheck:' $(XCHECK_BUILD)/xcheck.log

# The core reset is released after one cycle, before its synchronizer has cleared the domain.
xcheck-bad: xcheck-files
	if $(call xcheck_run,bad,+core_reset_cycles=1); then echo "xcheck-bad: a one-cycle core reset passed"; exit 1; fi
	grep 'xcheck: trig_valid is unknown in core cycle' $(XCHECK_BUILD)/bad.log \
	  || { tail -20 $(XCHECK_BUILD)/bad.log; echo "xcheck-bad: the run did not fail on trig_valid"; exit 1; }
	grep -q 'XCHECK FAIL' $(XCHECK_BUILD)/bad.log
	echo "xcheck-bad: the short core reset left trig_valid unknown, as it must"
