# Own sign-off checks of the final layouts

CHECKS ?= $(ROOT)/build/checks/$(VARIANT)
FINAL_STAGE ?= 6_final
PARTITION_FINAL ?= $(BUILD)/rfi_partition/results/ihp-sg13g2/rfi_partition/$(VARIANT)/$(FINAL_STAGE)
TOP_FINAL ?= $(BUILD)/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/$(VARIANT)/$(FINAL_STAGE)
STA_THREADS ?= 2
CONSTRAINTS ?= $(ROOT)/constraints

# Netlists with the antenna diodes that the SPEF loads, and the SPEF of each level.
# The flow extracts at nominal RC only, so the SPEFs are sign-off's, one per corner:
# CORNER stands for slow_1p08V_125C (maximum RC) or fast_1p32V_m40C (minimum RC).
PARTITION_NETLIST ?= $(CHECKS)/rfi_partition_final.v
TOP_NETLIST ?= $(CHECKS)/gastropod_rfi_final.v
PARTITION_SPEF ?= $(ROOT)/build/signoff/rfi_partition/parasitics/CORNER.spef
TOP_SPEF ?= $(ROOT)/build/signoff/gastropod_rfi/parasitics/CORNER.spef
RC_CORNER = $$(case $$corner in (slow) echo slow_1p08V_125C;; (fast) echo fast_1p32V_m40C;; esac)
FLAT = RFI_TOP_NETLIST=$(TOP_NETLIST) RFI_PARTITION_NETLIST=$(PARTITION_NETLIST) \
  RFI_TOP_SPEF=$$(echo $(TOP_SPEF) | sed s/CORNER/$(RC_CORNER)/g) \
  RFI_PARTITION_SPEF=$$(echo $(PARTITION_SPEF) | sed s/CORNER/$(RC_CORNER)/g)

# Refuse one SPEF for both corners
spef-corners:
	@case "$(PARTITION_SPEF) $(TOP_SPEF)" in *CORNER*CORNER*) ;; \
	  *) echo "FAIL: PARTITION_SPEF and TOP_SPEF must each name CORNER, one SPEF per corner"; exit 1;; esac

.PHONY: flat-timing clock-report rule-report topmetal2-check scan-shift xcheck own-checks spef-corners net-pair-check FORCE

FORCE:

# Written afresh every time, because the same folder can serve another layout
$(CHECKS)/rfi_partition_final.v: $(PARTITION_FINAL).odb FORCE
	mkdir -p $(CHECKS)
	RFI_ODB=$< RFI_NETLIST=$@ openroad -no_init -exit $(ROOT)/scripts/final_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(CHECKS)/gastropod_rfi_final.v: $(TOP_FINAL).odb FORCE
	mkdir -p $(CHECKS)
	RFI_ODB=$< RFI_NETLIST=$@ openroad -no_init -exit $(ROOT)/scripts/final_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# Flat setup and hold of both levels, each mode and corner in its own session
flat-timing: spef-corners $(PARTITION_NETLIST) $(TOP_NETLIST)
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/flat_timing_summary.txt
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  echo "Flat timing $$mode $$corner"; \
	  $(FLAT) RFI_MODE=$$mode RFI_CORNER=$$corner RFI_SDC=$(CONSTRAINTS)/gastropod_rfi.$$mode.sdc \
	    sta -no_init -threads $(STA_THREADS) -exit $(ROOT)/scripts/flat_timing.tcl \
	    > $(CHECKS)/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	  log=$(CHECKS)/flat_timing_$${mode}_$$corner.log; \
	  grep -h -e "^SUMMARY" -e "^WORST" -e "^LEVEL" -e "^BOUNDARY" -e "^  slack" -e "^FAIL" -e "^PASS" $$log \
	    >> $(CHECKS)/flat_timing_summary.txt || status=1; \
	  sections="$$(grep -c "^SUMMARY" $$log) $$(grep -c "^WORST" $$log) $$(grep -c "^LEVEL" $$log) $$(grep -c "^BOUNDARY" $$log) $$(grep -c -e "^PASS" -e "^FAIL" $$log)"; \
	  if [ "$$sections" != "1 2 10 8 1" ]; then \
	    echo "FAIL: flat timing $$mode $$corner: SUMMARY, WORST, LEVEL, BOUNDARY and verdict lines are $$sections, not 1 2 10 8 1" \
	      | tee -a $(CHECKS)/flat_timing_summary.txt; status=1; \
	  fi; \
	done; done; \
	cat $(CHECKS)/flat_timing_summary.txt; exit $$status

# Clock insertion and skew to every flop and SRAM, both levels at once, one corner a session.
# CLOCK_NAMED lists clock pins whose insertion is printed one by one. Each partition's own
# latency must stay within 0.1 ns of the partition that the top was balanced to, release
# 1.6's, measured by this report with build p16c's partition in release 1.5's top (run
# s15) and both levels' sign-off extraction (min, mean and max in ns at each corner). The
# top's taps are padded to its slow mean (RFI_PARTITION_LATENCY_SLOW).
CLOCK_NAMED ?=
PARTITION_LATENCY ?= slow {1.538 1.713 1.950} fast {0.704 0.779 0.899}
clock-report: spef-corners $(PARTITION_NETLIST) $(TOP_NETLIST)
	mkdir -p $(CHECKS)
	@status=0; for corner in slow fast; do \
	  echo "Clock report $$corner"; \
	  $(FLAT) RFI_CORNER=$$corner RFI_SDC=$(CONSTRAINTS)/gastropod_rfi.func.sdc RFI_CLOCK_NAMED='$(CLOCK_NAMED)' \
	    RFI_PARTITION_LATENCY='$(PARTITION_LATENCY)' \
	    sta -no_init -threads $(STA_THREADS) -exit $(ROOT)/scripts/clock_report.tcl \
	    > $(CHECKS)/clock_report_$$corner.log 2>&1 || status=1; \
	  log=$(CHECKS)/clock_report_$$corner.log; \
	  sections="$$(grep -c "^CLOCK" $$log) $$(grep -c "^PARTITION" $$log) $$(grep -c "^REFERENCE" $$log) $$(grep -c "^BOTH" $$log) $$(grep -c -e "^PASS" -e "^FAIL" $$log)"; \
	  wanted="2 4 $(if $(strip $(PARTITION_LATENCY)),1,0) 1 1"; \
	  if [ "$$sections" = "$$wanted" ]; then sed -n '/^CLOCK/,$$p' $$log; \
	  else tail -5 $$log; echo "FAIL: clock report $$corner: CLOCK, PARTITION, REFERENCE, BOTH and verdict lines are $$sections, not $$wanted"; status=1; fi; \
	done; exit $$status

# Manufacturability rules of each level, with the clock report beside them
rule-report:
	mkdir -p $(CHECKS)
	@status=0; for corner in slow fast; do \
	  for layout in $(PARTITION_FINAL).odb $(TOP_FINAL).odb; do \
	    if [ ! $(CHECKS)/clock_report_$$corner.log -nt $$layout ]; then \
	      echo "FAIL: $(CHECKS)/clock_report_$$corner.log is missing or older than $$layout"; status=1; \
	    fi; \
	  done; \
	done; \
	for level in partition top; do \
	  case $$level in partition) layout=$(PARTITION_FINAL).odb;; *) layout=$(TOP_FINAL).odb;; esac; \
	  python3 $(ROOT)/scripts/rule_report.py $$layout --report $(CHECKS)/rules_$$level.txt \
	    --clock-report $(CHECKS)/clock_report_slow.log --clock-report $(CHECKS)/clock_report_fast.log || status=1; \
	done; exit $$status

# No TopMetal2 in either level's GDS
topmetal2-check:
	@status=0; for layout in $(PARTITION_FINAL).gds $(TOP_FINAL).gds; do \
	  python3 $(ROOT)/scripts/topmetal2_check.py $$layout || status=1; \
	done; exit $$status

# Shift through the partition's four chains, then through every chain of the whole die
scan-shift:
	python3 $(ROOT)/scripts/scan_shift/scan_shift.py --top rfi_partition --netlist $(PARTITION_FINAL).v \
	  --build $(CHECKS)/scan_shift_partition
	python3 $(ROOT)/scripts/scan_shift/scan_shift.py --top gastropod_rfi --netlist $(TOP_FINAL).v \
	  --netlist $(PARTITION_FINAL).v --build $(CHECKS)/scan_shift_top

# No control output unknown after reset, in a four-state simulation of the RTL that
# XCHECK_DESIGN names (the patched copy's design file for an ECO)
XCHECK_DESIGN ?= design.json
xcheck:
	XCHECK_OUT=$(CHECKS)/xcheck XCHECK_DESIGN=$(XCHECK_DESIGN) bash $(ROOT)/scripts/run_xcheck.sh

# Stand-in for sign-off's LVS item 'shorts' while signoff/pending lists it as a tool fault:
# the two nets that it reports joined must be apart in the kit's own LVS extraction of the
# window around every shape of the second, and a Metal1 bridge drawn between them there
# must be reported joined (scripts/net_pair_check.py). Run on its own, not in own-checks.
NET_PAIR_LEVEL ?= rfi_partition
NET_PAIR ?= net8094 _01330_
net-pair-check:
	openroad -python -exit $(ROOT)/scripts/net_pair_check.py $(BUILD)/$(NET_PAIR_LEVEL)/results/ihp-sg13g2/$(NET_PAIR_LEVEL)/$(VARIANT)/$(FINAL_STAGE).odb \
	  $(BUILD)/$(NET_PAIR_LEVEL)/results/ihp-sg13g2/$(NET_PAIR_LEVEL)/$(VARIANT)/$(FINAL_STAGE).gds $(NET_PAIR) $(CHECKS)/net_pair --self-test

# Every own check; with make -k each runs even when an earlier one fails
own-checks: flat-timing clock-report rule-report topmetal2-check scan-shift xcheck
