# Hand-off views of the block after the seed ECO, written as the base's are

ECO_OUT ?= build/$(TOP)_eco
ECO_VIEWS := $(ECO_OUT)/views

.PHONY: eco-views views

# Both levels' views: the ECO's is the block that chip integration takes
views: base-views eco-views

eco-views: $(ECO_VIEWS)/outrigger.lef \
  $(addprefix $(ECO_VIEWS)/outrigger_,slow.lib typical.lib fast.lib func.sdc shift.sdc) \
  $(ECO_OUT)/final.gds $(ECO_OUT)/final.v $(ECO_OUT)/final.spef

# The ECO keeps the base's constraints, so the views read the same SDC.
$(ECO_VIEWS)/outrigger.lef: $(ECO_OUT)/8_final.odb flow/views.tcl
	STAGE_IN=$< VIEWS=$(ECO_VIEWS) VIEW=abstract \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_OUT)/logs/9_abstract.log

$(ECO_VIEWS)/outrigger_%.lib: $(ECO_OUT)/8_final.odb $(ECO_OUT)/final.spef $(SDC) flow/views.tcl
	STAGE_IN=$< SPEF=$(ECO_OUT)/final.spef VIEWS=$(ECO_VIEWS) VIEW=$* \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_OUT)/logs/9_liberty_$*.log > /dev/null

$(ECO_VIEWS)/outrigger_func.sdc: $(ECO_OUT)/8_final.odb $(ECO_OUT)/final.spef $(SDC) flow/views.tcl
	STAGE_IN=$< SPEF=$(ECO_OUT)/final.spef SDC_FILE=$(SDC) MODE=func VIEWS=$(ECO_VIEWS) VIEW=sdc \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_OUT)/logs/9_sdc_func.log > /dev/null

$(ECO_VIEWS)/outrigger_shift.sdc: $(ECO_OUT)/8_final.odb $(ECO_OUT)/final.spef constraints/shift.sdc flow/views.tcl
	STAGE_IN=$< SPEF=$(ECO_OUT)/final.spef SDC_FILE=constraints/shift.sdc MODE=shift VIEWS=$(ECO_VIEWS) VIEW=sdc \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_OUT)/logs/9_sdc_shift.log > /dev/null
