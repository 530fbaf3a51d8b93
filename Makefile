# Outrigger-MCE implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/config.mk
export TMPDIR ?= /tmp

OUT ?= build/$(TOP)
LOGS := $(OUT)/logs
STAMPS := $(OUT)/stamps
export REPORTS := $(OUT)/reports
export SDC_FILE := $(SDC)

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

OPENROAD := openroad -threads $(NUM_CORES) -no_init -no_splash -exit
OPENROAD_PYTHON := openroad -threads $(NUM_CORES) -python -exit
TIMED := /usr/bin/time -f '%C: %e s, %M kB'

.PHONY: synth floorplan pdn global-place scan place ir place-image ci-flow check-cases sets-trial ci signoff signoff-base clean FORCE

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
global-place: $(OUT)/4_1_global_place.odb
scan: $(OUT)/4_2_scan.odb
place: $(OUT)/4_place.odb $(REPORTS)/place_ir.rpt $(REPORTS)/place.png

# A stage reruns when the content of its inputs changes: each stamp holds
# their checksums and is rewritten only when they differ.
define stamp
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,flow/synth.tcl flow/kit.tcl $(SDC) $(DESIGN_JSON) $(RTL_FILES),SETS=$(SETS))

$(OUT)/1_synth.v: $(STAMPS)/synth
	NETLIST=$@ SETS=$(SETS) RTL_FILES="$(RTL_FILES)" \
	  $(TIMED) yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log > /dev/null
	tail -n 1 $(LOGS)/1_synth.log
	python3 flow/cell_count.py $(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_cells.txt

# Trial synthesis at the other bank size, for the cell count alone
sets-trial: $(STAMPS)/synth
	mkdir -p $(OUT)/sets64/reports
	NETLIST=$(OUT)/sets64/1_synth.v REPORTS=$(OUT)/sets64/reports SETS=64 RTL_FILES="$(RTL_FILES)" \
	  $(TIMED) yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth_sets64.log > /dev/null
	python3 flow/cell_count.py $(OUT)/sets64/reports/synth_stat.txt | tee $(REPORTS)/synth_cells_sets64.txt

# Floorplan: scan swap, outline, macros, pins and taps
$(STAMPS)/floorplan: $(OUT)/1_synth.v FORCE
	$(call stamp,flow/scan.py flow/floorplan.tcl flow/floorplan.py flow/kit.tcl $<)

$(OUT)/2_floorplan.odb: $(STAMPS)/floorplan
	$(TIMED) $(OPENROAD_PYTHON) flow/scan.py insert $(OUT)/1_synth.v $(OUT)/2_1_scan.odb 2>&1 | tee $(LOGS)/2_1_scan.log
	STAGE_IN=$(OUT)/2_1_scan.odb STAGE_OUT=$(OUT)/2_2_outline.odb \
	  $(TIMED) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_2_outline.log
	$(TIMED) $(OPENROAD_PYTHON) flow/floorplan.py $(OUT)/2_2_outline.odb $@ 2>&1 | tee $(LOGS)/2_3_floorplan.log

# Power grid
$(STAMPS)/pdn: $(OUT)/2_floorplan.odb FORCE
	$(call stamp,flow/pdn.tcl flow/kit.tcl $<)

$(OUT)/3_pdn.odb: $(STAMPS)/pdn
	STAGE_IN=$(OUT)/2_floorplan.odb STAGE_OUT=$@ \
	  $(TIMED) $(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1
	grep 'PSM-0040' $(LOGS)/3_pdn.log

# Global placement
$(STAMPS)/global-place: $(OUT)/3_pdn.odb FORCE
	$(call stamp,flow/global_place.tcl flow/parasitics.tcl flow/kit.tcl $(SDC) $<)

$(OUT)/4_1_global_place.odb: $(STAMPS)/global-place
	STAGE_IN=$(OUT)/3_pdn.odb STAGE_OUT=$@ \
	  $(TIMED) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/4_1_global_place.log

# Scan chains, stitched by location
$(STAMPS)/scan: $(OUT)/4_1_global_place.odb FORCE
	$(call stamp,flow/scan.py $<)

$(OUT)/4_2_scan.odb: $(STAMPS)/scan
	$(TIMED) $(OPENROAD_PYTHON) flow/scan.py stitch $(OUT)/4_1_global_place.odb $@ \
	  $(REPORTS)/scan_chains.txt 2>&1 | tee $(LOGS)/4_2_scan.log

# Repair, detailed placement and reports
$(STAMPS)/place: $(OUT)/4_2_scan.odb FORCE
	$(call stamp,flow/place.tcl flow/parasitics.tcl flow/kit.tcl $(SDC) $<)

$(OUT)/4_place.odb: $(STAMPS)/place
	STAGE_IN=$(OUT)/4_2_scan.odb STAGE_OUT=$@ \
	  $(TIMED) $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_3_place.log

# Static drop on the placed design
$(STAMPS)/ir: $(OUT)/4_place.odb FORCE
	$(call stamp,flow/ir.tcl flow/parasitics.tcl flow/kit.tcl $(SDC) $<)

$(REPORTS)/place_ir.rpt: $(STAMPS)/ir
	STAGE_IN=$(OUT)/4_place.odb SOURCES=$(OUT)/bumps \
	  $(TIMED) $(OPENROAD) flow/ir.tcl 2>&1 | tee $(LOGS)/4_4_ir.log
	mv $(REPORTS)/place_ir.rpt.new $@

# Static drop on the routed design, with its extracted wires
$(STAMPS)/final_ir: $(OUT)/8_final.odb FORCE
	$(call stamp,flow/ir.tcl flow/parasitics.tcl flow/kit.tcl $(SDC) $< $(OUT)/final.spef)

$(REPORTS)/final_ir.rpt: $(STAMPS)/final_ir
	STAGE_IN=$(OUT)/8_final.odb SPEF=$(OUT)/final.spef STAGE=final SOURCES=$(OUT)/bumps_final \
	  $(TIMED) $(OPENROAD) flow/ir.tcl 2>&1 | tee $(LOGS)/8_ir.log
	mv $(REPORTS)/final_ir.rpt.new $@

# OpenROAD's save_image fails without a display here, so KLayout draws the DEF.
PLATFORM_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef fakeregfile_64x64.lef fakeregfile_128x64.lef)

$(STAMPS)/image: $(OUT)/4_place.odb FORCE
	$(call stamp,flow/image.py $(OUT)/4_place.def)

$(REPORTS)/place.png: $(STAMPS)/image
	$(TIMED) klayout -zz -rd source=$(OUT)/4_place.def -rd target=$@ \
	  -rd lefs="$(PLATFORM_LEFS)" -r flow/image.py 2>&1 | tee $(LOGS)/4_5_image.log

place-image: $(REPORTS)/place.png
ir: $(REPORTS)/place_ir.rpt

# Flow through global placement and scan stitching, with its checks
ci-flow: $(OUT)/4_2_scan.odb
	STAGE_IN=$< $(TIMED) $(OPENROAD) flow/check.tcl 2>&1 | tee $(LOGS)/ci_check.log

# Each check, shown failing once on a bad input
CASES := $(OUT)/cases
check-cases: $(OUT)/4_2_scan.odb
	mkdir -p $(CASES)
	for sdc in tests/cases/flow/*.sdc; do \
	  if STAGE_IN=$< SDC_FILE=$$sdc $(OPENROAD) flow/check.tcl > $(CASES)/$$(basename $$sdc).log 2>&1; \
	  then echo "$$sdc: check passed a bad input"; exit 1; fi; \
	  echo "$$sdc:"; grep -m 3 "^check: FAIL" $(CASES)/$$(basename $$sdc).log; \
	done
	for edit in tests/cases/flow/*.tcl; do \
	  name=$$(basename $$edit .tcl); \
	  STAGE_IN=$< STAGE_OUT=$(CASES)/$$name.odb $(OPENROAD) $$edit > $(CASES)/$$name.edit.log 2>&1; \
	  if STAGE_IN=$(CASES)/$$name.odb $(OPENROAD) flow/check.tcl > $(CASES)/$$name.log 2>&1; \
	  then echo "$$edit: check passed a bad input"; exit 1; fi; \
	  echo "$$edit:"; grep -m 3 "^check: FAIL" $(CASES)/$$name.log; \
	done

# The README's test command
# The flow stops after detailed placement, since the macro keep-outs hold
# only once the cells are legal. The tree, routing and the drop analysis
# are left to make signoff.
ci: $(OUT)/4_place.odb
	python3 -m pytest -q model tests
	bash tests/check_targets.sh $(OUT)
	$(MAKE) ci-flow check-cases
	openroad -python -exit -no_splash scripts/check_targets.py --floorplan $(OUT)/2_floorplan.odb \
	  --placed $(OUT)/4_place.odb --settings flow/*.tcl --chains $(REPORTS)/scan_chains.txt
	signoff run signoff/outrigger.toml --early $(OUT)/4_place.odb --out $(OUT)/signoff_early -j $(NUM_CORES)
	signoff run signoff/outrigger.toml --only lock,design,bench,mutants,coverage --out $(OUT)/signoff_ci -j $(NUM_CORES)

include flow/backend.mk

# Both levels to GDS with their own checks and sign-off: the base design,
# then the seed ECO on its final database
signoff: signoff-base signoff-eco

signoff-base: base-views $(REPORTS)/route.png $(REPORTS)/final_shift_summary.rpt $(REPORTS)/final_ir.rpt
	STAGE_IN=$(OUT)/8_final.odb SPEF=$(OUT)/final.spef $(OPENROAD) scripts/path_report.tcl \
	  2>&1 | tee $(LOGS)/9_paths.log | grep -v '^\[WARNING'
	python3 scripts/latency_check.py
	python3 scripts/state_edge_check.py
	python3 scripts/xprop_check.py
	python3 scripts/check_vt.py $(OUT)/8_final.odb
	python3 scripts/scan_sim.py --odb $(OUT)/8_final.odb --chains $(REPORTS)/scan_chains.txt
	openroad -python -exit -no_splash scripts/check_targets.py --floorplan $(OUT)/2_floorplan.odb \
	  --placed $(OUT)/8_final.odb --settings flow/*.tcl --chains $(REPORTS)/scan_chains.txt
	STAGE_IN=$(OUT)/8_final.odb SPEF=$(OUT)/final.spef CORNER=slow $(OPENROAD) scripts/clock_report.tcl
	STAGE_IN=$(OUT)/8_final.odb SPEF=$(OUT)/final.spef CORNER=fast $(OPENROAD) scripts/clock_report.tcl
	signoff run signoff/outrigger.toml --out build/signoff/outrigger -j $(NUM_CORES) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(OUT)
include eco/eco.mk
include eco/eco_layout.mk
include eco/eco_views.mk
