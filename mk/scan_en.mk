# Paths from scan_en in shift mode at SS and FF, on the layout and parasitics
# of a sign-off run: make scan-en-slack SCAN_EN_RUN=build/signoff/NAME
# (SCAN_EN_SDC=constraints/fast_shift.sdc for the grade)

SCAN_EN_RUN ?= $(SIGNOFF_RUNS)/garcinia_ntt_to_fabric
SCAN_EN_SDC ?= constraints/shift.sdc
SCAN_EN_OUT  = build/scan_en/$(notdir $(SCAN_EN_RUN))

.PHONY: scan-en-slack
scan-en-slack:
	@mkdir -p $(SCAN_EN_OUT)
	@for corner in slow fast; do \
	  process=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  CORNER=$$corner SDC=$(SCAN_EN_SDC) SCAN_EN_DEF=$(SCAN_EN_RUN)/layout/final.def \
	    SCAN_EN_SPEF=$(SCAN_EN_RUN)/parasitics/$$process.spef SCAN_EN_REPORT=$(SCAN_EN_OUT)/$$corner.rpt \
	    $(LAYOUT) flow/scan_en_slack.tcl > $(SCAN_EN_OUT)/$$corner.log 2>&1 \
	    || { tail -n 5 $(SCAN_EN_OUT)/$$corner.log; exit 1; }; \
	  cat $(SCAN_EN_OUT)/$$corner.rpt; \
	done
