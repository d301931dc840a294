# Flat UPF: power intent of the final netlist with every cell's domain by
# instance, written from a database and held to it by the UPF check

UPF_FLAT_DB ?= $(FINAL_RESULTS)/6_final.odb
UPF_FLAT_OUT ?= build/upf_flat/txe_flat.upf
UPF_FLAT_THREADS ?= 2
UPF_FLAT_WORK ?= build/upf_flat/faults
UPF_FLAT_FAULTS := $(sort $(wildcard tests/faults/flat_upf_*.patch))
UPF_FLAT_TOOL = openroad -no_init -exit -threads $(UPF_FLAT_THREADS)

.PHONY: upf-flat check-upf-flat check-upf-flat-fault

upf-flat:
	@test -f $(UPF_FLAT_DB) || { echo "upf-flat: no database $(UPF_FLAT_DB)"; exit 1; }
	mkdir -p $(dir $(UPF_FLAT_OUT))
	TXE_ODB=$(UPF_FLAT_DB) TXE_UPF_OUT=$(UPF_FLAT_OUT) $(UPF_FLAT_TOOL) scripts/write_upf.tcl

# A UPF that is handed off as a file is checked with
# make check-upf UPF_FILE=<file> UPF_DB=<database>
check-upf-flat: upf-flat
	TXE_ODB=$(UPF_FLAT_DB) TXE_UPF=$(UPF_FLAT_OUT) TXE_UPF_FLAT=1 $(UPF_FLAT_TOOL) scripts/check_upf.tcl

# Each fault is a bug planted in a copy of the writer, and the check must
# fail on the UPF that the copy writes, for the patch's "Expected:" reason
check-upf-flat-fault:
	@test -n "$(UPF_FLAT_FAULTS)" || { echo "check-upf-flat-fault: no faults in tests/faults"; exit 1; }
	@test -f $(UPF_FLAT_DB) || { echo "check-upf-flat-fault: no database $(UPF_FLAT_DB)"; exit 1; }
	@status=0; \
	for fault in $(UPF_FLAT_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  work=$(abspath $(UPF_FLAT_WORK))/$$name; \
	  rm -rf $$work && mkdir -p $$work/scripts && cp scripts/write_upf.tcl $$work/scripts/; \
	  expected=$$(sed -n 's/^Expected: //p' $$fault); \
	  if ! (cd $$work && patch -s -p1 < $(CURDIR)/$$fault); then \
	    echo "$$name: the patch does not apply"; status=1; continue; \
	  fi; \
	  if ! TXE_ODB=$(UPF_FLAT_DB) TXE_UPF_OUT=$$work/txe_flat.upf $(UPF_FLAT_TOOL) $$work/scripts/write_upf.tcl > $$work/write.log 2>&1; then \
	    echo "$$name: the faulty writer wrote nothing; log $$work/write.log"; status=1; continue; \
	  fi; \
	  TXE_ODB=$(UPF_FLAT_DB) TXE_UPF=$$work/txe_flat.upf TXE_UPF_FLAT=1 $(UPF_FLAT_TOOL) scripts/check_upf.tcl > $$work/check.log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && [ -n "$$expected" ] && grep -q '^upf check: FAIL$$' $$work/check.log \
	      && grep -qF "$$expected" $$work/check.log; then \
	    echo "$$name: fails as it should (exit $$code): $$(grep -F -m1 "$$expected" $$work/check.log | sed 's/^ *//')"; \
	  else \
	    echo "$$name: NOT caught (exit $$code, expected '$$expected'); log $$work/check.log"; \
	    tail -20 $$work/check.log; status=1; \
	  fi; \
	done; \
	exit $$status
