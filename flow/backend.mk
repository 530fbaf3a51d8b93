# Clock tree, routing, finishing and hand-off views, after placement

.PHONY: cts groute route route-eco final gds route-image shift-timing base-views

VIEWS := $(OUT)/views

cts: $(OUT)/5_cts.odb
groute: $(OUT)/6_groute.odb
route: $(OUT)/7_route.odb
route-eco: $(OUT)/7_eco.odb
final: $(OUT)/8_final.odb
gds: $(OUT)/final.gds
route-image: $(REPORTS)/route.png
shift-timing: $(REPORTS)/final_shift_summary.rpt
base-views: $(VIEWS)/outrigger.lef $(addprefix $(VIEWS)/outrigger_,slow.lib typical.lib fast.lib func.sdc shift.sdc) \
  $(OUT)/final.gds $(OUT)/final.v $(OUT)/final.spef

BACKEND_TCL := flow/kit.tcl flow/corners.tcl flow/parasitics.tcl flow/report.tcl

# Clock tree and timing repair
$(STAMPS)/cts: $(OUT)/4_place.odb FORCE
	$(call stamp,flow/cts.tcl $(BACKEND_TCL) $(SDC) $<)

$(OUT)/5_cts.odb: $(STAMPS)/cts
	STAGE_IN=$(OUT)/4_place.odb STAGE_OUT=$@ \
	  $(TIMED) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log

# Global route and repair
$(STAMPS)/groute: $(OUT)/5_cts.odb FORCE
	$(call stamp,flow/route.tcl $(BACKEND_TCL) $(SDC) $<)

$(OUT)/6_groute.odb: $(STAMPS)/groute
	ROUTE_STEP=global STAGE_IN=$(OUT)/5_cts.odb STAGE_OUT=$@ \
	  $(TIMED) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/6_groute.log

# Detailed route
$(STAMPS)/route: $(OUT)/6_groute.odb FORCE
	$(call stamp,flow/route.tcl $(BACKEND_TCL) $(SDC) $<)

$(OUT)/7_route.odb: $(STAMPS)/route
	ROUTE_STEP=detailed STAGE_IN=$(OUT)/6_groute.odb STAGE_OUT=$@ \
	  $(TIMED) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/7_route.log

# Extracted wires of the routed database, in a session of their own
$(OUT)/7_route.spef: $(OUT)/7_route.odb flow/extract.tcl
	STAGE_IN=$< SPEF=$@.new $(TIMED) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/7_extract.log
	mv $@.new $@

# Residual clock and hold fixes on the routed database, routed incrementally
$(STAMPS)/route_eco: $(OUT)/7_route.odb $(OUT)/7_route.spef FORCE
	$(call stamp,flow/route_eco.tcl $(BACKEND_TCL) $(SDC) $< $(OUT)/7_route.spef)

$(OUT)/7_eco.odb: $(STAMPS)/route_eco
	STAGE_IN=$(OUT)/7_route.odb SPEF=$(OUT)/7_route.spef STAGE_OUT=$@ \
	  $(TIMED) $(OPENROAD) flow/route_eco.tcl 2>&1 | tee $(LOGS)/7_eco.log

# Fill, netlist, DEF, SPEF and extracted timing
$(STAMPS)/final: $(OUT)/7_eco.odb FORCE
	$(call stamp,flow/finish.tcl $(BACKEND_TCL) $(SDC) $<)

$(OUT)/8_final.odb: $(STAMPS)/final
	STAGE_IN=$(OUT)/7_eco.odb STAGE_OUT=$@ \
	  $(TIMED) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/8_final.log

$(OUT)/final.def $(OUT)/final.v $(OUT)/final.spef: $(OUT)/8_final.odb

# Shift mode on the extracted layout
$(REPORTS)/final_shift_summary.rpt: $(OUT)/8_final.odb constraints/shift.sdc flow/timing.tcl
	STAGE_IN=$< SPEF=$(OUT)/final.spef SDC_FILE=constraints/shift.sdc MODE=shift \
	  $(TIMED) $(OPENROAD) flow/timing.tcl 2>&1 | tee $(LOGS)/8_shift_timing.log

# GDS
# KLayout finds the .lyt's LEFs relative to the DEF's folder, so the
# technology file is written next to the DEF. The fake SRAMs have no
# layout and stay empty cells.
CELL_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(OUT)/final.lyt: $(OUT)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $@ \
	  --lef-files $(PLATFORM_LEFS) --reference-dir $(OUT)

# The database is named as well as the DEF, since make keeps the DEF's
# old time when the database is rebuilt (eco-4 kept eco-3's GDS).
$(OUT)/final.gds: $(OUT)/8_final.odb $(OUT)/final.def $(OUT)/final.lyt
	GDS_ALLOW_EMPTY='fake.*' $(TIMED) klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(OUT)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(OUT)/final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/9_gds.log

$(REPORTS)/route.png: $(OUT)/8_final.odb $(OUT)/final.def flow/image.py
	$(TIMED) klayout -zz -rd source=$(OUT)/final.def -rd target=$@ \
	  -rd lefs="$(PLATFORM_LEFS)" -r flow/image.py 2>&1 | tee $(LOGS)/9_image.log

# Hand-off views: abstract, Liberty at each corner, and the resolved SDC
# of each mode

$(VIEWS)/outrigger.lef: $(OUT)/8_final.odb flow/views.tcl
	STAGE_IN=$< VIEWS=$(VIEWS) VIEW=abstract $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/9_abstract.log

$(VIEWS)/outrigger_%.lib: $(OUT)/8_final.odb $(OUT)/final.spef $(SDC) flow/views.tcl
	STAGE_IN=$< SPEF=$(OUT)/final.spef VIEWS=$(VIEWS) VIEW=$* \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/9_liberty_$*.log > /dev/null

$(VIEWS)/outrigger_func.sdc: $(OUT)/8_final.odb $(OUT)/final.spef $(SDC) flow/views.tcl
	STAGE_IN=$< SPEF=$(OUT)/final.spef SDC_FILE=$(SDC) MODE=func VIEWS=$(VIEWS) VIEW=sdc \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/9_sdc_func.log > /dev/null

$(VIEWS)/outrigger_shift.sdc: $(OUT)/8_final.odb $(OUT)/final.spef constraints/shift.sdc flow/views.tcl
	STAGE_IN=$< SPEF=$(OUT)/final.spef SDC_FILE=constraints/shift.sdc MODE=shift VIEWS=$(VIEWS) VIEW=sdc \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/9_sdc_shift.log > /dev/null
