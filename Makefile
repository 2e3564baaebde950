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
STAMPS := build/stamps
RTL := $(sort $(wildcard rtl/*.sv))
TILE_RTL := $(sort $(wildcard rtl/tile_*.sv) $(filter-out rtl/edp_slice.sv rtl/edp_spine.sv,$(wildcard rtl/edp_*.sv)))
COMMON := flow/load.tcl
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_VIEWS := $(TILE)/edp_tile.lef $(foreach corner,slow typical fast,$(TILE)/edp_tile_$(corner).lib)

.PHONY: all ci signoff record tile top images early early-tile early-top tile-trials clean-tile clean-top FORCE \
	tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-stitch tile-cts tile-route tile-final \
	tile-views tile-netlist \
	top-synth top-floorplan top-pdn top-scan top-place top-stitch top-htree top-cts top-groute top-route top-eco \
	top-eco-extract top-hold \
	top-final \
	top-netlist views

all: tile top

# Content stamps
# A stage runs again when the content of its inputs changes, not their dates,
# so that a fresh checkout over an old build folder rebuilds only what changed.
# INPUTS_name lists the inputs of stage name. Its stamp is rewritten only when
# their hashes change, and the inputs are built first.
.SECONDEXPANSION:
$(STAMPS)/%.sha: FORCE | $$(INPUTS_$$*)
	@scripts/stamp.sh $@ $(INPUTS_$*)
FORCE:

# Tile, synthesis
# ORFS runs yosys. Its results are cleared first, because ORFS does not track
# its own configuration file.
tile-synth: $(TILE)/1_synth.v
INPUTS_tile-synth := $(TILE_RTL) flow/edp_tile.mk flow/edp_tile.sdc flow/synth_report.tcl $(COMMON)
$(TILE)/1_synth.v: $(STAMPS)/tile-synth.sha
	@echo "== tile synthesis"
	rm -rf $(TILE)/results/asap7/edp_tile/base $(TILE)/logs/asap7/edp_tile/base
	$(ORFS) DESIGN_CONFIG=flow/edp_tile.mk WORK_HOME=$(TILE) \
		$(TILE)/results/asap7/edp_tile/base/1_2_yosys.v
	cp $(TILE)/results/asap7/edp_tile/base/1_2_yosys.v $@
	mkdir -p $(TILE)/logs
	DESIGN=edp_tile CORNER=slow $(OPENROAD) -log $(TILE)/logs/1_synth_report.log flow/synth_report.tcl

# Tile, floorplan, power grid and scan flops
tile-floorplan: $(TILE)/2_1_floorplan.odb
tile-pdn: $(TILE)/2_2_pdn.odb
tile-scan: $(TILE)/2_3_scan.odb
INPUTS_tile-floorplan := $(TILE)/1_synth.v flow/tile_floorplan.tcl flow/tile_pins.tcl flow/edp_tile.sdc $(COMMON)
$(TILE)/2_1_floorplan.odb: $(STAMPS)/tile-floorplan.sha
	@echo "== tile floorplan"
	DESIGN=edp_tile $(OPENROAD) -log $(TILE)/logs/2_1_floorplan.log flow/tile_floorplan.tcl
INPUTS_tile-pdn := $(TILE)/2_1_floorplan.odb flow/tile_pdn.tcl $(COMMON)
$(TILE)/2_2_pdn.odb: $(STAMPS)/tile-pdn.sha
	@echo "== tile power grid"
	DESIGN=edp_tile CORNER=slow $(OPENROAD) -log $(TILE)/logs/2_2_pdn.log flow/tile_pdn.tcl
INPUTS_tile-scan := $(TILE)/2_2_pdn.odb flow/scan_swap.tcl $(COMMON)
$(TILE)/2_3_scan.odb: $(STAMPS)/tile-scan.sha
	@echo "== tile scan flops"
	DESIGN=edp_tile CORNER=slow $(OPENROAD) -log $(TILE)/logs/2_3_scan.log flow/scan_swap.tcl

# Tile, placement and repair
tile-place: $(TILE)/3_place.odb
INPUTS_tile-place := $(TILE)/2_3_scan.odb flow/place.tcl flow/tile_pins.tcl flow/edp_tile.sdc $(COMMON)
$(TILE)/3_place.odb: $(STAMPS)/tile-place.sha
	@echo "== tile placement"
	DESIGN=edp_tile $(OPENROAD) -log $(TILE)/logs/3_place.log flow/place.tcl

# Tile, scan chains stitched by location
tile-stitch: $(TILE)/3_stitch.odb
INPUTS_tile-stitch := $(TILE)/3_place.odb flow/scan_stitch.tcl $(COMMON)
$(TILE)/3_stitch.odb: $(STAMPS)/tile-stitch.sha
	@echo "== tile scan chains"
	DESIGN=edp_tile CORNER=slow $(OPENROAD) -log $(TILE)/logs/3_stitch.log flow/scan_stitch.tcl
$(TILE)/3_stitch_chains.tsv: $(TILE)/3_stitch.odb ;

# Tile, clock tree and timing repair
tile-cts: $(TILE)/4_cts.odb
INPUTS_tile-cts := $(TILE)/3_stitch.odb $(TILE)/3_stitch_chains.tsv flow/tile_cts.tcl flow/scan_reorder.tcl flow/edp_tile.sdc $(COMMON)
$(TILE)/4_cts.odb: $(STAMPS)/tile-cts.sha
	@echo "== tile clock tree"
	DESIGN=edp_tile $(OPENROAD) -log $(TILE)/logs/4_cts.log flow/tile_cts.tcl
$(TILE)/4_cts_chains.tsv: $(TILE)/4_cts.odb ;

# Tile, routing
tile-route: $(TILE)/5_route.odb
INPUTS_tile-route := $(TILE)/4_cts.odb flow/tile_route.tcl flow/edp_tile.sdc $(COMMON)
$(TILE)/5_route.odb: $(STAMPS)/tile-route.sha
	@echo "== tile routing"
	DESIGN=edp_tile $(OPENROAD) -log $(TILE)/logs/5_route.log flow/tile_route.tcl

# Tile, fill, final database, extraction and GDS
# The KLayout technology names its LEFs relative to the DEF's folder, so it is
# written for the level's build folder. The SRAM has no GDS in the kit and
# stays empty.
tile-final: $(TILE)/6_final.gds
INPUTS_tile-final := $(TILE)/5_route.odb flow/final.tcl flow/edp_tile.sdc $(COMMON)
$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.spef &: $(STAMPS)/tile-final.sha
	@echo "== tile fill and final database"
	DESIGN=edp_tile $(OPENROAD) -log $(TILE)/logs/6_final.log flow/final.tcl
INPUTS_tile-gds := $(TILE)/6_final.def
$(TILE)/6_final.gds: $(STAMPS)/tile-gds.sha
	@echo "== tile GDS"
	mkdir -p $(TILE)/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(TILE)/objects/klayout.lyt --reference-dir $(TILE) \
		--lef-files $(CELL_LEFS) $(PLATFORM_LEF)/fakeram_256x128.lef
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=edp_tile -rd in_def=$(TILE)/6_final.def \
		-rd in_files="$(CELL_GDS)" \
		-rd seal_file="" -rd layer_map="" -rd tech_file=$(TILE)/objects/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py > $(TILE)/logs/6_gds.log 2>&1 || { tail -20 $(TILE)/logs/6_gds.log; exit 1; }
	grep -i "warn\|error" $(TILE)/logs/6_gds.log | head -20 || true

# Tile, routed netlist without physical cells
tile-netlist: $(TILE)/6_final.v
INPUTS_tile-netlist := $(TILE)/6_final.odb flow/write_netlist.tcl $(COMMON)
$(TILE)/6_final.v: $(STAMPS)/tile-netlist.sha
	DESIGN=edp_tile CORNER=slow $(OPENROAD) -log $(TILE)/logs/6_netlist.log flow/write_netlist.tcl

# Tile, abstract views for the top, one corner a session
# Each session also records the tile's mean register arrival, which sets the
# latency of the spine's tree at the top.
tile-views: $(TILE_VIEWS)
INPUTS_tile-views := $(TILE)/6_final.odb $(TILE)/6_final.spef flow/tile_views.tcl flow/timing_view.tcl \
	flow/edp_tile.sdc $(COMMON)
$(TILE)/edp_tile.lef $(TILE)/edp_tile_slow.lib $(TILE)/edp_tile_clock_slow.tcl &: $(STAMPS)/tile-views.sha
	@echo "== tile views, slow"
	DESIGN=edp_tile CORNER=slow $(OPENROAD) -log $(TILE)/logs/4_views_slow.log flow/tile_views.tcl
$(TILE)/edp_tile_typical.lib: $(STAMPS)/tile-views.sha
	@echo "== tile views, typical"
	DESIGN=edp_tile CORNER=typical $(OPENROAD) -log $(TILE)/logs/4_views_typical.log flow/tile_views.tcl
$(TILE)/edp_tile_fast.lib: $(STAMPS)/tile-views.sha
	@echo "== tile views, fast"
	DESIGN=edp_tile CORNER=fast $(OPENROAD) -log $(TILE)/logs/4_views_fast.log flow/tile_views.tcl

tile: tile-final tile-views tile-netlist

# Top, synthesis with the tile as a black box
top-synth: $(TOP)/1_synth.v
INPUTS_top-synth := $(RTL) flow/edp_slice.mk flow/top_synth_hook.tcl flow/edp_slice.sdc
$(TOP)/1_synth.v: $(STAMPS)/top-synth.sha
	@echo "== top synthesis"
	rm -rf $(TOP)/results/asap7/edp_slice/base $(TOP)/logs/asap7/edp_slice/base
	$(ORFS) DESIGN_CONFIG=flow/edp_slice.mk WORK_HOME=$(TOP) \
		$(TOP)/results/asap7/edp_slice/base/1_2_yosys.v
	cp $(TOP)/results/asap7/edp_slice/base/1_2_yosys.v $@
	mkdir -p $(TOP)/logs

# Top, floorplan, power grid and scan flops
top-floorplan: $(TOP)/2_1_floorplan.odb
top-pdn: $(TOP)/2_2_pdn.odb
top-scan: $(TOP)/2_3_scan.odb
INPUTS_top-floorplan := $(TOP)/1_synth.v $(TILE_VIEWS) flow/top_floorplan.tcl flow/edp_slice.sdc $(COMMON)
$(TOP)/2_1_floorplan.odb: $(STAMPS)/top-floorplan.sha
	@echo "== top floorplan"
	DESIGN=edp_slice $(OPENROAD) -log $(TOP)/logs/2_1_floorplan.log flow/top_floorplan.tcl
INPUTS_top-pdn := $(TOP)/2_1_floorplan.odb flow/top_pdn.tcl flow/top_pins.tcl $(COMMON)
$(TOP)/2_2_pdn.odb: $(STAMPS)/top-pdn.sha
	@echo "== top power grid"
	DESIGN=edp_slice CORNER=slow $(OPENROAD) -log $(TOP)/logs/2_2_pdn.log flow/top_pdn.tcl
INPUTS_top-scan := $(TOP)/2_2_pdn.odb flow/scan_swap.tcl $(COMMON)
$(TOP)/2_3_scan.odb: $(STAMPS)/top-scan.sha
	@echo "== top scan flops"
	DESIGN=edp_slice CORNER=slow $(OPENROAD) -log $(TOP)/logs/2_3_scan.log flow/scan_swap.tcl

# Top, placement and repair
# Every stage that times the top reads the tile's views, so each names them.
top-place: $(TOP)/3_place.odb
INPUTS_top-place := $(TOP)/2_3_scan.odb $(TILE_VIEWS) flow/place.tcl flow/edp_slice.sdc $(COMMON)
$(TOP)/3_place.odb: $(STAMPS)/top-place.sha
	@echo "== top placement"
	DESIGN=edp_slice $(OPENROAD) -log $(TOP)/logs/3_place.log flow/place.tcl

# Top, scan chains through the spine and the tiles
top-stitch: $(TOP)/3_stitch.odb
INPUTS_top-stitch := $(TOP)/3_place.odb $(TILE)/3_stitch_chains.tsv flow/scan_stitch.tcl $(COMMON)
$(TOP)/3_stitch.odb: $(STAMPS)/top-stitch.sha
	@echo "== top scan chains"
	DESIGN=edp_slice CORNER=slow $(OPENROAD) -log $(TOP)/logs/3_stitch.log flow/scan_stitch.tcl
$(TOP)/3_stitch_chains.tsv: $(TOP)/3_stitch.odb ;

# Top, clock trunk and H-tree from the floorplan's pins
top-htree: $(TOP)/4_1_htree.odb
INPUTS_top-htree := $(TOP)/3_stitch.odb flow/top_htree.tcl $(COMMON)
$(TOP)/4_1_htree.odb: $(STAMPS)/top-htree.sha
	@echo "== top clock trunk and H-tree"
	DESIGN=edp_slice CORNER=slow $(OPENROAD) -log $(TOP)/logs/4_1_htree.log flow/top_htree.tcl

# Top, spine and ring_clk trees, balance and timing repair
top-cts: $(TOP)/4_cts.odb
INPUTS_top-cts := $(TOP)/4_1_htree.odb $(TOP)/3_stitch_chains.tsv $(TILE)/edp_tile_clock_slow.tcl $(TILE_VIEWS) flow/top_cts.tcl \
	flow/scan_reorder.tcl flow/edp_slice.sdc $(COMMON)
$(TOP)/4_cts.odb: $(STAMPS)/top-cts.sha
	@echo "== top clock trees"
	DESIGN=edp_slice $(OPENROAD) -log $(TOP)/logs/4_cts.log flow/top_cts.tcl
$(TOP)/4_cts_chains.tsv: $(TOP)/4_cts.odb ;

# Top, global routing with repair, then detailed routing
# The two stages save apart, since detailed routing takes over an hour.
top-groute: $(TOP)/5_1_groute.odb
INPUTS_top-groute := $(TOP)/4_cts.odb $(TILE_VIEWS) flow/top_groute.tcl flow/edp_slice.sdc $(COMMON)
$(TOP)/5_1_groute.odb: $(STAMPS)/top-groute.sha
	@echo "== top global routing"
	DESIGN=edp_slice $(OPENROAD) -log $(TOP)/logs/5_1_groute.log flow/top_groute.tcl
top-route: $(TOP)/5_route.odb
INPUTS_top-route := $(TOP)/5_1_groute.odb $(TILE_VIEWS) flow/top_droute.tcl flow/edp_slice.sdc $(COMMON)
$(TOP)/5_route.odb $(TOP)/5_route.spef &: $(STAMPS)/top-route.sha
	@echo "== top detailed routing"
	DESIGN=edp_slice $(OPENROAD) -log $(TOP)/logs/5_route.log flow/top_droute.tcl

# Top, timing ECO on the extracted routing
top-eco: $(TOP)/5_eco.odb
INPUTS_top-eco := $(TOP)/5_route.odb $(TOP)/5_route.spef $(TILE_VIEWS) flow/eco.tcl flow/edp_slice.sdc $(COMMON)
$(TOP)/5_eco.odb: $(STAMPS)/top-eco.sha
	@echo "== top timing ECO"
	DESIGN=edp_slice $(OPENROAD) -log $(TOP)/logs/5_eco.log flow/eco.tcl

# Top, fill, final database, extraction and GDS with the tiles' GDS merged
# Top, hold ECO on the timing ECO's routed database
# The extraction runs in a session of its own, which writes no database.
top-eco-extract: $(TOP)/5_eco.spef
INPUTS_top-eco-extract := $(TOP)/5_eco.odb flow/extract.tcl $(COMMON)
$(TOP)/5_eco.spef: $(STAMPS)/top-eco-extract.sha
	@echo "== top timing ECO extraction"
	DESIGN=edp_slice EXTRACT_INPUT=$(TOP)/5_eco.odb EXTRACT_OUTPUT=$@ $(OPENROAD) \
		-log $(TOP)/logs/5_eco_extract.log flow/extract.tcl
top-hold: $(TOP)/5_hold.odb
INPUTS_top-hold := $(TOP)/5_eco.odb $(TOP)/5_eco.spef $(TILE_VIEWS) flow/eco_hold.tcl flow/edp_slice.sdc $(COMMON)
$(TOP)/5_hold.odb: $(STAMPS)/top-hold.sha
	@echo "== top hold ECO"
	DESIGN=edp_slice HOLD_MODE=func HOLD_INPUT=$(TOP)/5_eco.odb HOLD_OUTPUT=$(TOP)/5_hold.odb \
		$(OPENROAD) -log $(TOP)/logs/5_hold_func.log flow/eco_hold.tcl
	DESIGN=edp_slice HOLD_MODE=shift HOLD_INPUT=$(TOP)/5_hold.odb HOLD_OUTPUT=$(TOP)/5_hold.odb \
		$(OPENROAD) -log $(TOP)/logs/5_hold_shift.log flow/eco_hold.tcl

top-final: $(TOP)/6_final.gds
INPUTS_top-final := $(TOP)/5_hold.odb $(TILE_VIEWS) flow/final.tcl flow/edp_slice.sdc $(COMMON)
$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.spef &: $(STAMPS)/top-final.sha
	@echo "== top fill and final database"
	DESIGN=edp_slice FINAL_INPUT=$(TOP)/5_hold.odb $(OPENROAD) -log $(TOP)/logs/6_final.log flow/final.tcl
INPUTS_top-gds := $(TOP)/6_final.def $(TILE)/6_final.gds $(TILE)/edp_tile.lef
$(TOP)/6_final.gds: $(STAMPS)/top-gds.sha
	@echo "== top GDS"
	mkdir -p $(TOP)/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(TOP)/objects/klayout.lyt --reference-dir $(TOP) \
		--lef-files $(CELL_LEFS) $(TILE)/edp_tile.lef
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=edp_slice -rd in_def=$(TOP)/6_final.def \
		-rd in_files="$(CELL_GDS) $(TILE)/6_final.gds" \
		-rd seal_file="" -rd layer_map="" -rd tech_file=$(TOP)/objects/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/6_gds.log 2>&1 || { tail -20 $(TOP)/logs/6_gds.log; exit 1; }
	grep -i "warn\|error" $(TOP)/logs/6_gds.log | head -20 || true

# Top, routed netlist without physical cells
top-netlist: $(TOP)/6_final.v
INPUTS_top-netlist := $(TOP)/6_final.odb flow/write_netlist.tcl $(COMMON)
$(TOP)/6_final.v: $(STAMPS)/top-netlist.sha
	DESIGN=edp_slice CORNER=slow $(OPENROAD) -log $(TOP)/logs/6_netlist.log flow/write_netlist.tcl

top: top-final top-netlist

# Layout pictures
images: $(TILE)/edp_tile.png $(TOP)/edp_slice.png $(TOP)/edp_slice_clock.png
INPUTS_tile-image := $(TILE)/6_final.def flow/layout_image.py
$(TILE)/edp_tile.png: $(STAMPS)/tile-image.sha
	klayout -zz -r flow/layout_image.py -rd layout=$(TILE)/6_final.def \
		-rd lefs="$(CELL_LEFS) $(PLATFORM_LEF)/fakeram_256x128.lef" -rd png=$@
INPUTS_top-image := $(TOP)/6_final.def $(TILE)/edp_tile.lef flow/layout_image.py
$(TOP)/edp_slice.png: $(STAMPS)/top-image.sha
	klayout -zz -r flow/layout_image.py -rd layout=$(TOP)/6_final.def \
		-rd lefs="$(CELL_LEFS) $(TILE)/edp_tile.lef" -rd png=$@
INPUTS_top-clock-image := $(TOP)/6_final.def $(TILE)/edp_tile.lef flow/clock_image.py
$(TOP)/edp_slice_clock.png: $(STAMPS)/top-clock-image.sha
	klayout -zz -r flow/clock_image.py -rd layout=$(TOP)/6_final.def \
		-rd lefs="$(CELL_LEFS) $(TILE)/edp_tile.lef" -rd png=$@

# Early sign-off of constraints and taps
early: early-tile early-top
early-tile: $(TILE)/3_place.odb
	$(SIGNOFF) run signoff/edp_tile.toml --early $(TILE)/3_place.odb --out build/flow/early_tile
early-top: $(TOP)/1_synth.v
	$(SIGNOFF) run signoff/edp_slice.toml --early $(TOP)/1_synth.v --out build/flow/early_top

# Full sign-off of both levels and the project's own checks
# Both levels are built to GDS first. The sign-off command judges each level,
# and scripts/signoff.sh runs the checks that it does not make.
signoff: tile top
	scripts/signoff.sh; verdict=$$?; \
	$(MAKE) --no-print-directory views || { echo "signoff: the hand-off views failed"; verdict=1; }; \
	exit $$verdict

# Record the sign-off figures
# The sign-off command writes its main figures into runs/signoff.csv, which
# make signoff's record check then compares with. Run this only after a change
# that moves the figures, and commit the file with the change. Each level's
# run goes where make signoff puts it, since the top's levels check reads the
# tile's run there.
record: tile top
	$(SIGNOFF) run signoff/edp_tile.toml --record -j 14 --out build/signoff/edp_tile
	$(SIGNOFF) run signoff/edp_slice.toml --record -j 14 --out build/signoff/edp_slice

# Hand-off views
# build/views gathers both levels for chip integration, from the final
# databases and the sign-off extraction, so sign-off must have judged the same
# databases. flow/views.tcl writes the top's timing models and abstract and
# each level's resolved constraints, one session for each corner and mode.
# scripts/views.sh copies the rest, with the flat timing reports, and writes
# the README. make signoff builds the views after scripts/signoff.sh and fails
# when either fails.
VIEWS := build/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
TILE_EXTRACTION := $(foreach process,SS TT FF,build/signoff/edp_tile/parasitics/$(process).spef)
TOP_EXTRACTION := $(foreach process,SS TT FF,build/signoff/edp_slice/parasitics/$(process).spef)
TOP_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/edp_slice/edp_slice_$(corner).lib)
VIEW_CONSTRAINTS := $(foreach design,edp_tile edp_slice,$(foreach mode,$(VIEW_MODES),\
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(design)/$(design)_$(mode)_$(corner).sdc)))
views: $(VIEWS)/edp_slice/edp_slice.lef $(TOP_MODELS) $(VIEW_CONSTRAINTS) $(TILE_VIEWS) \
	$(TILE)/6_final.gds $(TILE)/6_final.v $(TOP)/6_final.gds $(TOP)/6_final.v \
	$(TILE_EXTRACTION) $(TOP_EXTRACTION) build/flat/flat_timing.rpt scripts/views.sh
	@echo "== hand-off views, copies and README"
	scripts/views.sh

# Stop at a missing sign-off extraction, which only sign-off writes
$(TILE_EXTRACTION) $(TOP_EXTRACTION) build/flat/flat_timing.rpt:
	@echo "views: $@ is missing, run make signoff first"; exit 1

# Top, timing models and abstract, one corner a session
$(VIEWS)/edp_slice/edp_slice.lef $(VIEWS)/edp_slice/edp_slice_slow.lib &: $(TOP)/6_final.odb $(TOP)/6_final.spef \
	$(TILE_VIEWS) flow/views.tcl flow/timing_view.tcl flow/edp_slice.sdc $(COMMON)
	@echo "== top views, slow"
	@mkdir -p $(VIEWS)/logs
	DESIGN=edp_slice CORNER=slow $(OPENROAD) -log $(VIEWS)/logs/edp_slice_slow.log flow/views.tcl
$(VIEWS)/edp_slice/edp_slice_typical.lib $(VIEWS)/edp_slice/edp_slice_fast.lib: $(VIEWS)/edp_slice/edp_slice_%.lib: \
	$(TOP)/6_final.odb $(TOP)/6_final.spef $(TILE_VIEWS) flow/views.tcl flow/timing_view.tcl \
	flow/edp_slice.sdc $(COMMON)
	@echo "== top views, $*"
	@mkdir -p $(VIEWS)/logs
	DESIGN=edp_slice CORNER=$* $(OPENROAD) -log $(VIEWS)/logs/edp_slice_$*.log flow/views.tcl

# Each level's constraints, one mode and corner a session
# The stem is the mode and the corner, such as func_slow.
$(VIEWS)/edp_tile/edp_tile_%.sdc: $(TILE)/6_final.odb $(TILE_EXTRACTION) flow/views.tcl flow/edp_tile.sdc $(COMMON)
	@echo "== tile constraints, $*"
	@mkdir -p $(VIEWS)/logs
	DESIGN=edp_tile VIEW_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		$(OPENROAD) -log $(VIEWS)/logs/edp_tile_$*.log flow/views.tcl
$(VIEWS)/edp_slice/edp_slice_%.sdc: $(TOP)/6_final.odb $(TILE_VIEWS) $(TOP_EXTRACTION) flow/views.tcl \
	flow/edp_slice.sdc $(COMMON)
	@echo "== top constraints, $*"
	@mkdir -p $(VIEWS)/logs
	DESIGN=edp_slice VIEW_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		$(OPENROAD) -log $(VIEWS)/logs/edp_slice_$*.log flow/views.tcl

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
	rm -rf $(TILE) $(STAMPS)/tile-*
clean-top:
	rm -rf $(TOP) $(STAMPS)/top-*

# Print a make variable, such as a stage's inputs
print-%:
	@echo $($*)
