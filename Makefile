# ILFRACOMBE-EDP build

# Tools
# The thread count is pinned, so that every run repeats exactly.
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
OPENROAD := openroad -exit -no_init -threads $(THREADS)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE)'
SIGNOFF := signoff

TILE := build/edp_tile
TOP := build/edp_slice
RTL := $(sort $(wildcard rtl/*.sv))
TILE_RTL := $(sort $(wildcard rtl/tile_*.sv) $(filter-out rtl/edp_slice.sv rtl/edp_spine.sv,$(wildcard rtl/edp_*.sv)))
COMMON := flow/load.tcl

.PHONY: all ci tile top tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-views \
	tile-cts tile-route tile-final \
	top-synth top-floorplan top-pdn top-scan top-place top-route images \
	early early-tile early-top tile-trials clean-tile clean-top

all: tile top

# Tile, synthesis
# ORFS runs yosys. Its results are cleared first, because ORFS does not track
# its own configuration file.
tile-synth: $(TILE)/1_synth.v
$(TILE)/1_synth.v: $(TILE_RTL) flow/edp_tile.mk flow/edp_tile.sdc
	@echo "== tile synthesis"
	rm -rf $(TILE)/results/asap7/edp_tile/base $(TILE)/logs/asap7/edp_tile/base
	$(ORFS) DESIGN_CONFIG=flow/edp_tile.mk WORK_HOME=$(TILE) \
		$(TILE)/results/asap7/edp_tile/base/1_2_yosys.v
	cp $(TILE)/results/asap7/edp_tile/base/1_2_yosys.v $@
	mkdir -p $(TILE)/logs
	DESIGN=edp_tile CORNER=slow $(OPENROAD) -log $(TILE)/logs/1_synth_report.log flow/synth_report.tcl

# Tile, floorplan, power grid and scan flops
tile-floorplan: $(TILE)/2_3_scan.odb
tile-pdn: $(TILE)/2_2_pdn.odb
tile-scan: $(TILE)/2_3_scan.odb
$(TILE)/2_1_floorplan.odb: $(TILE)/1_synth.v flow/tile_floorplan.tcl flow/tile_pins.tcl flow/edp_tile.sdc $(COMMON)
	@echo "== tile floorplan"
	DESIGN=edp_tile $(OPENROAD) -log $(TILE)/logs/2_1_floorplan.log flow/tile_floorplan.tcl
$(TILE)/2_2_pdn.odb: $(TILE)/2_1_floorplan.odb flow/tile_pdn.tcl
	@echo "== tile power grid"
	DESIGN=edp_tile CORNER=slow $(OPENROAD) -log $(TILE)/logs/2_2_pdn.log flow/tile_pdn.tcl
$(TILE)/2_3_scan.odb: $(TILE)/2_2_pdn.odb flow/scan_swap.tcl
	@echo "== tile scan flops"
	DESIGN=edp_tile CORNER=slow $(OPENROAD) -log $(TILE)/logs/2_3_scan.log flow/scan_swap.tcl

# Tile, placement and repair
tile-place: $(TILE)/3_place.odb
$(TILE)/3_place.odb: $(TILE)/2_3_scan.odb flow/place.tcl flow/tile_pins.tcl flow/edp_tile.sdc
	@echo "== tile placement"
	DESIGN=edp_tile $(OPENROAD) -log $(TILE)/logs/3_place.log flow/place.tcl

# Tile, clock tree and timing repair
tile-cts: $(TILE)/4_cts.odb
$(TILE)/4_cts.odb: $(TILE)/3_stitch.odb flow/tile_cts.tcl flow/edp_tile.sdc
	@echo "== tile clock tree"
	DESIGN=edp_tile $(OPENROAD) -log $(TILE)/logs/4_cts.log flow/tile_cts.tcl

# Tile, routing
tile-route: $(TILE)/5_route.odb
$(TILE)/5_route.odb: $(TILE)/4_cts.odb flow/tile_route.tcl
	@echo "== tile routing"
	DESIGN=edp_tile $(OPENROAD) -log $(TILE)/logs/5_route.log flow/tile_route.tcl

# Tile, fill, final database and GDS
# The KLayout technology names its LEFs relative to the DEF's folder, so it is
# written for build/edp_tile. The SRAM has no GDS in the kit and stays empty.
tile-final: $(TILE)/6_final.gds
$(TILE)/6_final.odb $(TILE)/6_final.def &: $(TILE)/5_route.odb flow/tile_final.tcl
	@echo "== tile fill and final database"
	DESIGN=edp_tile $(OPENROAD) -log $(TILE)/logs/6_final.log flow/tile_final.tcl
$(TILE)/6_final.gds: $(TILE)/6_final.def
	@echo "== tile GDS"
	mkdir -p $(TILE)/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(TILE)/objects/klayout.lyt --reference-dir $(TILE) \
		--lef-files $(CELL_LEFS) $(PLATFORM_LEF)/fakeram_256x128.lef
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=edp_tile -rd in_def=$(TILE)/6_final.def \
		-rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
		-rd seal_file="" -rd layer_map="" -rd tech_file=$(TILE)/objects/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py > $(TILE)/logs/6_gds.log 2>&1 || { tail -20 $(TILE)/logs/6_gds.log; exit 1; }
	grep -i "warn\|error" $(TILE)/logs/6_gds.log | head -20 || true

# Tile, scan chains stitched by location
.PHONY: tile-stitch
tile-stitch: $(TILE)/3_stitch.odb
$(TILE)/3_stitch.odb: $(TILE)/3_place.odb flow/scan_stitch.tcl $(COMMON)
	@echo "== tile scan chains"
	DESIGN=edp_tile CORNER=slow $(OPENROAD) -log $(TILE)/logs/3_stitch.log flow/scan_stitch.tcl

# Tile, abstract views for the top, one corner a session
tile-views: $(TILE)/edp_tile.lef $(TILE)/edp_tile_slow.lib $(TILE)/edp_tile_typical.lib $(TILE)/edp_tile_fast.lib
$(TILE)/edp_tile.lef $(TILE)/edp_tile_slow.lib &: $(TILE)/3_place.odb flow/tile_views.tcl
	@echo "== tile views, slow"
	DESIGN=edp_tile CORNER=slow $(OPENROAD) -log $(TILE)/logs/4_views_slow.log flow/tile_views.tcl
$(TILE)/edp_tile_typical.lib: $(TILE)/3_place.odb flow/tile_views.tcl
	@echo "== tile views, typical"
	DESIGN=edp_tile CORNER=typical $(OPENROAD) -log $(TILE)/logs/4_views_typical.log flow/tile_views.tcl
$(TILE)/edp_tile_fast.lib: $(TILE)/3_place.odb flow/tile_views.tcl
	@echo "== tile views, fast"
	DESIGN=edp_tile CORNER=fast $(OPENROAD) -log $(TILE)/logs/4_views_fast.log flow/tile_views.tcl

tile: tile-place tile-views

# Top, synthesis with the tile as a black box
top-synth: $(TOP)/1_synth.v
$(TOP)/1_synth.v: $(RTL) flow/edp_slice.mk flow/top_synth_hook.tcl flow/edp_slice.sdc
	@echo "== top synthesis"
	rm -rf $(TOP)/results/asap7/edp_slice/base $(TOP)/logs/asap7/edp_slice/base
	$(ORFS) DESIGN_CONFIG=flow/edp_slice.mk WORK_HOME=$(TOP) \
		$(TOP)/results/asap7/edp_slice/base/1_2_yosys.v
	cp $(TOP)/results/asap7/edp_slice/base/1_2_yosys.v $@
	mkdir -p $(TOP)/logs

# Top, floorplan, power grid and scan flops
top-floorplan: $(TOP)/2_3_scan.odb
top-pdn: $(TOP)/2_2_pdn.odb
top-scan: $(TOP)/2_3_scan.odb
$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(TILE)/edp_tile.lef flow/top_floorplan.tcl flow/edp_slice.sdc $(COMMON) \
		$(TILE)/edp_tile_slow.lib $(TILE)/edp_tile_typical.lib $(TILE)/edp_tile_fast.lib
	@echo "== top floorplan"
	DESIGN=edp_slice $(OPENROAD) -log $(TOP)/logs/2_1_floorplan.log flow/top_floorplan.tcl
$(TOP)/2_2_pdn.odb: $(TOP)/2_1_floorplan.odb flow/top_pdn.tcl flow/top_pins.tcl
	@echo "== top power grid"
	DESIGN=edp_slice CORNER=slow $(OPENROAD) -log $(TOP)/logs/2_2_pdn.log flow/top_pdn.tcl
$(TOP)/2_3_scan.odb: $(TOP)/2_2_pdn.odb flow/scan_swap.tcl
	@echo "== top scan flops"
	DESIGN=edp_slice CORNER=slow $(OPENROAD) -log $(TOP)/logs/2_3_scan.log flow/scan_swap.tcl

# Top, placement, repair and global routing for congestion
top-place: $(TOP)/3_place.odb
$(TOP)/3_place.odb: $(TOP)/2_3_scan.odb flow/place.tcl flow/edp_slice.sdc
	@echo "== top placement"
	DESIGN=edp_slice $(OPENROAD) -log $(TOP)/logs/3_place.log flow/place.tcl
top-route: $(TOP)/4_groute.odb
$(TOP)/4_groute.odb: $(TOP)/3_place.odb flow/top_route.tcl
	@echo "== top global routing"
	DESIGN=edp_slice CORNER=slow $(OPENROAD) -log $(TOP)/logs/4_groute.log flow/top_route.tcl

top: top-place top-route

# Layout pictures
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
images: $(TILE)/edp_tile.png $(TOP)/edp_slice.png
$(TILE)/edp_tile.png: $(TILE)/3_place.odb flow/image.tcl flow/layout_image.py
	DESIGN=edp_tile $(OPENROAD) -log $(TILE)/logs/5_image.log flow/image.tcl
	klayout -zz -r flow/layout_image.py -rd layout=$(TILE)/3_place.def \
		-rd lefs="$(CELL_LEFS) $(PLATFORM_LEF)/fakeram_256x128.lef" -rd png=$@
$(TOP)/edp_slice.png: $(TOP)/3_place.odb $(TILE)/edp_tile.lef flow/image.tcl flow/layout_image.py
	DESIGN=edp_slice $(OPENROAD) -log $(TOP)/logs/5_image.log flow/image.tcl
	klayout -zz -r flow/layout_image.py -rd layout=$(TOP)/3_place.def \
		-rd lefs="$(CELL_LEFS) $(TILE)/edp_tile.lef" -rd png=$@

# Early sign-off of constraints and taps
early: early-tile early-top
early-tile: $(TILE)/3_place.odb
	$(SIGNOFF) run signoff/edp_tile.toml --early $(TILE)/3_place.odb --out build/flow/early_tile
early-top: $(TOP)/1_synth.v
	$(SIGNOFF) run signoff/edp_slice.toml --early $(TOP)/1_synth.v --out build/flow/early_top

# Trial synthesis of the tile at both merge widths, in scratch variants
tile-trials:
	@mkdir -p $(TILE)/logs
	@for width in 4 2; do \
		echo "== tile trial synthesis, MERGE_WIDTH $$width"; \
		rm -rf $(TILE)/results/asap7/edp_tile/w$$width; \
		$(ORFS) DESIGN_CONFIG=flow/edp_tile.mk WORK_HOME=$(TILE) FLOW_VARIANT=w$$width \
			VERILOG_TOP_PARAMS="MERGE_WIDTH $$width" \
			$(TILE)/results/asap7/edp_tile/w$$width/1_2_yosys.v > $(TILE)/logs/trial_w$$width.log 2>&1 || exit 1; \
		DESIGN=edp_tile CORNER=slow NETLIST=$(TILE)/results/asap7/edp_tile/w$$width/1_2_yosys.v \
			$(OPENROAD) flow/synth_report.tcl | grep -A20 '^Synthesis of'; \
	done

# Continuous integration, the project's test command
ci:
	scripts/ci.sh

clean-tile:
	rm -rf $(TILE)
clean-top:
	rm -rf $(TOP)
