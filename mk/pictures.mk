# Pictures of the released layout, and the worst paths of a sign-off run

PYTHON         ?= python3
VIEWER         ?= openroad
LAYOUT_DIR     ?= build/layout
PICTURE_DESIGN ?= 9_eco
PICTURE_DIR    ?= runs
PICTURE_LOGS   ?= build/pictures
SIGNOFF_OUT    ?= build/signoff/garcinia_ntt

PICTURE_DEF = $(LAYOUT_DIR)/$(PICTURE_DESIGN).def

.PHONY: routed-picture clock-picture worst-paths

routed-picture: $(PICTURE_DIR)/routed.png
clock-picture: $(PICTURE_DIR)/clock_tree.png

# The pictures are redrawn on every call from the DEF as it stands. The DEF
# is no prerequisite, because its rule would run the flow up to that stage.
# A picture that is missing or empty afterwards fails the rule, since an
# error in the viewer's drawing script need not reach its exit status.
define draw_picture
	@test -f $(PICTURE_DEF) || { echo "no $(PICTURE_DEF), build the layout first"; exit 1; }
	@mkdir -p $(@D) $(PICTURE_LOGS)
	@rm -f $@
	@echo "picture $@ from $(PICTURE_DEF)"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(PICTURE_DEF)) PICTURE=$(abspath $@) \
	  PICTURE_DESIGN=$(PICTURE_DESIGN) $(VIEWER) -exit $(1) > $(PICTURE_LOGS)/$(2).log 2>&1 \
	  && test -s $@ \
	  || { tail -n 20 $(PICTURE_LOGS)/$(2).log; rm -f $@; exit 1; }
	@grep -E '(nets|sinks)$$' $(PICTURE_LOGS)/$(2).log
endef

$(PICTURE_DIR)/routed.png: flow/picture_routed.tcl FORCE
	$(call draw_picture,flow/picture_routed.tcl,routed)

$(PICTURE_DIR)/clock_tree.png: flow/picture_clock.tcl FORCE
	$(call draw_picture,flow/picture_clock.tcl,clock_tree)

worst-paths:
	$(PYTHON) flow/worst_paths.py $(SIGNOFF_OUT)
