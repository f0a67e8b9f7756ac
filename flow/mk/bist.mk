# ===========================================================================
# bist.mk  Memory test on the routed netlists
# ===========================================================================

# Each level's test reads build/LEVEL/final.v, and the top's also the
# partition's. Nothing under build/ is a prerequisite, so that these targets
# never start a flow stage, and a missing netlist fails the run.
BIST          = python3 flow/scripts/bist_sim.py
BIST_SELFTEST = build/bist/selftest

.PHONY: bist-final bist-final-selftest

bist-final:
	status=0; \
	$(BIST) d2d_port || status=1; \
	$(BIST) albireo_d2d || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
# A stuck-at bit in one macro must fail its port and that macro alone:
# level, case, macro, word, bit, value, port.
bist_fault = ! $(BIST) $(1) --fault '$(3)' --word $(4) --bit $(5) --value $(6) --output $(BIST_SELFTEST)/$(2) \
               > $(BIST_SELFTEST)/$(2).log \
             && grep -qx "FAIL port $(7) BIST done 1 passed 0" $(BIST_SELFTEST)/$(2)/summary.rpt \
             && grep -qF "FAIL macro $(3): " $(BIST_SELFTEST)/$(2)/summary.rpt \
             && test $$(grep -c "^FAIL" $(BIST_SELFTEST)/$(2)/summary.rpt) = 2

PORT_MACROS = $(foreach index,0 1,u_retry_buf/g_macro[$(index)].u_sram/u_macro) \
              $(foreach index,0 1 2 3 4 5 6 7,u_rx_buf/g_macro[$(index)].u_ram/u_macro)
macro_case  = sweep_$(subst /,_,$(subst [,,$(subst ],,$(firstword $(subst ., ,$(macro))))))

# The named faults, then bit 63 of the last word stuck low in each macro of
# the partition in turn, an unknown bit, a fault that matches no macro and
# a missing netlist
bist-final-selftest:
	rm -rf $(BIST_SELFTEST)
	mkdir -p $(BIST_SELFTEST)/empty
	$(call bist_fault,d2d_port,port_stuck_1,u_retry_buf/g_macro[1].u_sram/u_macro,37,141,1,d2d_port)
	grep -qx "FAIL macro u_retry_buf/g_macro\[1\].u_sram/u_macro: 3 reads differ, first word 37 bit 141 read 1 expected 0" \
	  $(BIST_SELFTEST)/port_stuck_1/summary.rpt
	$(call bist_fault,albireo_d2d,top_stuck_0,u_port3.u_rx_buf/g_macro[5].u_ram/u_macro,22,9,0,3)
	grep -qx "FAIL macro u_port3.u_rx_buf/g_macro\[5\].u_ram/u_macro: 2 reads differ, first word 22 bit 9 read 0 expected 1" \
	  $(BIST_SELFTEST)/top_stuck_0/summary.rpt
	$(foreach macro,$(PORT_MACROS),($(call bist_fault,d2d_port,$(macro_case),$(macro),63,63,0,d2d_port)) && ) true
	! $(BIST) d2d_port --fault 'u_rx_buf/g_macro[5].u_ram/u_macro' --word 22 --bit 9 --value x \
	  --output $(BIST_SELFTEST)/port_stuck_x > $(BIST_SELFTEST)/port_stuck_x.log
	grep -qx "FAIL bist_pass unknown with bist_done set" $(BIST_SELFTEST)/port_stuck_x/summary.rpt
	grep -q "^FAIL macro u_rx_buf/g_macro\[5\].u_ram/u_macro: [0-9]* reads unknown, first word 22 bit 9 read x" \
	  $(BIST_SELFTEST)/port_stuck_x/summary.rpt
	! $(BIST) d2d_port --fault 'u_rx_buf/g_macro[8].u_ram/u_macro' --output $(BIST_SELFTEST)/port_no_macro \
	  > $(BIST_SELFTEST)/port_no_macro.log
	grep -qx "FAIL the fault matches 0 macros" $(BIST_SELFTEST)/port_no_macro/summary.rpt
	! $(BIST) d2d_port --build $(BIST_SELFTEST)/empty --output $(BIST_SELFTEST)/port_missing \
	  > $(BIST_SELFTEST)/port_missing.log
	grep -qx "FAIL $(BIST_SELFTEST)/empty/d2d_port/final.v is missing" $(BIST_SELFTEST)/port_missing/summary.rpt
	@echo "memory test self-test: every bad input failed for its reason"
