# Release 1.3: the respin of revision B. Revision B's patched RTL and constraints are laid out
# anew in 1.1's outline with the same pins, with the settings of flow/config_respin.mk, under
# build/respin. Each target runs 1.1's rule of the same name with the respin's overrides.
RESPIN = build/respin
RESPIN_CONFIG = signoff/mollymawk_respin.toml
RESPIN_FINAL = $(RESPIN)/final
RESPIN_OVERRIDES = BUILD=$(RESPIN) FLOW_CONFIG=flow/config_respin.mk \
  RTL_FILES="$(call hold_list,files)" RTL_INCLUDES="$(call hold_list,inc)" \
  FUNC_SDC=$(HOLD_SRC)/constraints/mollymawk_func.sdc SHIFT_SDC=$(abspath $(HOLD_SRC)/constraints/mollymawk_shift.sdc) \
  REPAIR_TIMING_ARGS="$(RESPIN_REPAIR_TIMING_ARGS)" CHECKS=$(RESPIN)/checks SIGNOFF_CONFIG=$(RESPIN_CONFIG) \
  EARLY_OUT=build/signoff/respin_early HOLD_AREA_BASE_LOG=$(RESPIN)/base_checks/hold_buffers.log HOLD_AREA_BASE_SHARE=0.5
respin_make = $(MAKE) --no-print-directory $(1) $(RESPIN_OVERRIDES)

.PHONY: respin-place respin-cts respin-grt respin-layout respin-equivalence respin-floorplan-check \
  respin-early respin-checks respin-handoff signoff-respin respin-picture
respin-place respin-cts respin-grt respin-layout: $(HOLD_SRC)/design.json
respin-place:
	$(call respin_make,place)
respin-cts:
	$(call respin_make,cts)
respin-grt:
	$(call respin_make,grt)
respin-layout:
	$(call respin_make,final)

respin-equivalence: respin-place
	$(call respin_make,equivalence)

respin-floorplan-check: respin-place
	$(call respin_make,check_floorplan)

respin-early: respin-place
	$(call respin_make,early)

# The project's own checks and the hand-off views of the respin's routed database. Its hold-buffer
# area is held to half of revision B's, both counted by the same check.
.PHONY: hold-buffers-revision-b
hold-buffers-revision-b: hold-layout
	$(MAKE) --no-print-directory hold_buffers $(HOLD_OVERRIDES) CHECKS=$(RESPIN)/base_checks $(HOLD_AS_BUILT)

respin-checks: respin-layout hold-buffers-revision-b
	$(call respin_make,layout_checks)

respin-handoff: respin-layout hold-buffers-revision-b
	$(call respin_make,handoff)

# The placed checks of the respin ran in CI up to release 1.6, and run here since.
signoff-respin: respin-layout signoff/power_sources.toml
	signoff run $(RESPIN_CONFIG) --out build/signoff/mollymawk_respin -j $(THREADS); verdict=$$?; \
	  $(MAKE) --no-print-directory respin-checks; checks=$$?; \
	  $(MAKE) --no-print-directory -k respin-floorplan-check respin-equivalence respin-early; placed=$$?; \
	  test $$verdict -eq 0 -a $$checks -eq 0 -a $$placed -eq 0

# The frozen table starts from revision B's DEF.
signoff-respin: $(HOLD_FINAL)/$(BLOCK).def

# Picture of the respin's routed layout
runs/mollymawk_respin.png: respin-layout flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RESPIN_FINAL)/$(BLOCK).def PICTURE=$@ openroad -no_init -exit flow/picture.tcl \
	  > $(RESPIN)/picture_final.log 2>&1 || { tail -20 $(RESPIN)/picture_final.log; exit 1; }
respin-picture: runs/mollymawk_respin.png
