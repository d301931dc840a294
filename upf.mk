# UPF check: upf/txe.upf held to a placed or final database (by default the
# one the other own checks read), and the same check on each deliberately
# faulty UPF in tests/faults and on each copy of the database that a script
# there makes faulty, each of which must fail for its stated reason (the
# "Expected:" line). The ports of u_tx, which the isolation strategies
# divide, come from the synthesised netlist of the same run.

UPF_FILE ?= upf/txe.upf
UPF_DB ?= $(CHECK_DB)
UPF_NETLIST ?= $(firstword $(wildcard $(dir $(UPF_DB))1_2_yosys.v) $(RESULTS)/1_2_yosys.v)
UPF_THREADS ?= 2
UPF_WORK ?= build/checks/upf
UPF_FAULTS := $(sort $(wildcard tests/faults/upf_*.patch))
UPF_DB_FAULTS := $(sort $(wildcard tests/faults/upf_db_*.tcl))
UPF_CHECK = TXE_NETLIST=$(UPF_NETLIST) openroad -no_init -exit -threads $(UPF_THREADS) scripts/check_upf.tcl

.PHONY: check-upf check-upf-fault

check-upf:
	TXE_ODB=$(UPF_DB) TXE_UPF=$(UPF_FILE) $(UPF_CHECK)

check-upf-fault:
	@test -n "$(UPF_FAULTS)" || { echo "check-upf-fault: no faults in tests/faults"; exit 1; }
	@status=0; \
	for fault in $(UPF_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  work=$(abspath $(UPF_WORK))/$$name; \
	  rm -rf $$work && mkdir -p $$work/upf && cp $(UPF_FILE) $$work/upf/txe.upf; \
	  expected=$$(sed -n 's/^Expected: //p' $$fault); \
	  if ! (cd $$work && patch -s -p1 < $(CURDIR)/$$fault); then \
	    echo "$$name: the patch does not apply"; status=1; continue; \
	  fi; \
	  TXE_ODB=$(UPF_DB) TXE_UPF=$$work/upf/txe.upf $(UPF_CHECK) > $$work/check.log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && [ -n "$$expected" ] && grep -q '^upf check: FAIL$$' $$work/check.log \
	      && grep -qF "$$expected" $$work/check.log; then \
	    echo "$$name: fails as it should (exit $$code): $$(grep -F -m1 "$$expected" $$work/check.log | sed 's/^ *//')"; \
	  else \
	    echo "$$name: NOT caught (exit $$code, expected '$$expected'); log $$work/check.log"; \
	    tail -20 $$work/check.log; status=1; \
	  fi; \
	done; \
	for fault in $(UPF_DB_FAULTS); do \
	  name=$$(basename $$fault .tcl); \
	  work=$(abspath $(UPF_WORK))/$$name; \
	  rm -rf $$work && mkdir -p $$work; \
	  expected=$$(sed -n 's/^# Expected: //p' $$fault); \
	  if ! TXE_ODB=$(UPF_DB) TXE_ODB_OUT=$$work/fault.odb openroad -no_init -exit $$fault > $$work/plant.log 2>&1; then \
	    echo "$$name: the fault was not planted; log $$work/plant.log"; status=1; continue; \
	  fi; \
	  TXE_ODB=$$work/fault.odb TXE_UPF=$(UPF_FILE) $(UPF_CHECK) > $$work/check.log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && [ -n "$$expected" ] && grep -q '^upf check: FAIL$$' $$work/check.log \
	      && grep -qF "$$expected" $$work/check.log; then \
	    echo "$$name: fails as it should (exit $$code): $$(grep -F -m1 "$$expected" $$work/check.log | sed 's/^ *//')"; \
	  else \
	    echo "$$name: NOT caught (exit $$code, expected '$$expected'); log $$work/check.log"; \
	    tail -20 $$work/check.log; status=1; \
	  fi; \
	  rm -f $$work/fault.odb; \
	done; \
	exit $$status
