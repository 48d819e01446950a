# Batumi-HHM build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all FORCE

THREADS ?= 4
PYTHON ?= python3
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
YOSYS ?= yosys
OPENROAD ?= openroad

all: place

# IMPLEMENTATION FLOW
# Stages run in order synth, floorplan, gplace, place (and abstract for the partitions), each saving
# build/LEVEL/STAGE.odb. A stage reruns when the content of one of its inputs changes, because its stamp file
# lists their hashes and is rewritten only then.

PARTITIONS := sketch_row flow_cache
LEVELS := $(PARTITIONS) hhm_top
RTL := rtl/hhm_pkg.sv $(filter-out rtl/hhm_pkg.sv rtl/fakeregfile_128x64.sv,$(sort $(wildcard rtl/*.sv)))
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
STAMP = $(PYTHON) flow/scripts/stamp.py
FLOW_LIB := flow/lib/kit.tcl flow/lib/common.tcl flow/lib/scan.tcl
SDC = $(or $(SDC_$(1)),constraints/$(1)_func.sdc)
SETUP = flow/$(1)/setup.tcl flow/$(1)/clock.tcl

# Each level runs at a pinned thread count, because placement and routing repeat exactly only at the same
# count, and the count is a setting of every stage from global placement on. The partitions build side by
# side and the top alone.
LEVEL_THREADS_sketch_row := 7
LEVEL_THREADS_flow_cache := 7
LEVEL_THREADS_hhm_top := 8
LEVEL_THREADS_sketch_row_eco := 7
LEVEL_THREADS_hhm_top_eco := 8
level_threads = $(or $(LEVEL_THREADS_$(1)),$(THREADS))
THREAD_SETTING = --setting threads=$(call level_threads,$(1))

# Runs a stage in OpenROAD and adds its run time to build/LEVEL/logs/times.txt. A fourth argument adds
# options of OpenROAD's own, and a fifth names the log where a stage runs twice in one level. The session's own
# output is kept beside its log, because a stopped session never writes the last 8 KB of the log.
define openroad_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@start=$$(date +%s); \
	LEVEL=$(1) THREADS=$(call level_threads,$(1)) PYTHON=$(PYTHON) SDC=$(call SDC,$(1)) $(3) \
	  $(OPENROAD) -exit -no_init $(4) -threads $(call level_threads,$(1)) -log build/$(1)/logs/$(or $(5),$(2)).log flow/stages/$(2).tcl \
	  > build/$(1)/logs/$(or $(5),$(2)).out 2>&1 || { tail -20 build/$(1)/logs/$(or $(5),$(2)).out; exit 1; }; \
	echo "$(2) $(3) $$(( $$(date +%s) - start )) s" >> build/$(1)/logs/times.txt; \
	tail -3 build/$(1)/logs/$(or $(5),$(2)).log
endef

define level_rules
.PHONY: synth-$(1) floorplan-$(1) gplace-$(1) place-$(1)
synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/floorplan.odb
gplace-$(1): build/$(1)/gplace.odb
place-$(1): build/$(1)/place.odb build/$(1)/place.png

build/$(1)/synth.stamp: FORCE
	@$(STAMP) $$@ $(RTL) flow/synth/synth.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl \
	  flow/scripts/synth_report.py signoff/$(1).limits.toml --setting rtl="$(RTL)"

build/$(1)/synth.v: build/$(1)/synth.stamp
	@mkdir -p build/$(1)/logs
	@start=$$$$(date +%s); \
	LEVEL=$(1) OUT_DIR=build/$(1) RTL_FILES="$(RTL)" \
	  $(YOSYS) -q -l build/$(1)/logs/synth.log -c flow/synth/synth.tcl > /dev/null 2>&1 \
	  || { grep -m5 -i error build/$(1)/logs/synth.log; exit 1; }; \
	echo "synth $$$$(( $$$$(date +%s) - start )) s" >> build/$(1)/logs/times.txt
	$(PYTHON) flow/scripts/synth_report.py --level $(1) --stat build/$(1)/synth_stat.json \
	  --limits signoff/$(1).limits.toml --macro-lef $(KIT_LEF)/fakeregfile_128x64.lef \
	  --text build/$(1)/cells.txt --json build/$(1)/cells.json
	@cat build/*/cells.txt > build/cells.txt

build/$(1)/floorplan.stamp: build/$(1)/synth.v FORCE
	@$(STAMP) $$@ build/$(1)/synth.v build/$(1)/cells.json $(call SDC,$(1)) $(FLOW_LIB) flow/lib/floorplan.tcl \
	  flow/stages/floorplan.tcl $(call SETUP,$(1)) flow/$(1)/floorplan.tcl flow/scripts/size_core.py \
	  $$(FLOORPLAN_INPUTS_$(1))

build/$(1)/floorplan.odb: build/$(1)/floorplan.stamp
	$$(call openroad_stage,$(1),floorplan)

build/$(1)/gplace.stamp: build/$(1)/floorplan.odb FORCE
	@$(STAMP) $$@ $(call THREAD_SETTING,$(1)) build/$(1)/floorplan.odb $(call SDC,$(1)) $(FLOW_LIB) flow/stages/gplace.tcl $(call SETUP,$(1)) \
	  $$(wildcard flow/$(1)/eco.tcl flow/$(1)/gplace.tcl) $$(BLOCK_VIEWS_$(1))

build/$(1)/gplace.odb: build/$(1)/gplace.stamp
	$$(call openroad_stage,$(1),gplace)

build/$(1)/place.stamp: build/$(1)/gplace.odb FORCE
	@$(STAMP) $$@ $(call THREAD_SETTING,$(1)) build/$(1)/gplace.odb $(call SDC,$(1)) $(FLOW_LIB) flow/stages/place.tcl $(call SETUP,$(1)) \
	  $$(wildcard flow/$(1)/place.tcl) $$(BLOCK_VIEWS_$(1))

build/$(1)/place.odb: build/$(1)/place.stamp
	$$(call openroad_stage,$(1),place)

build/$(1)/place.png: build/$(1)/place.odb flow/scripts/picture.py
	$(PICTURE_PYTHON) flow/scripts/picture.py --def build/$(1)/place.def --png $$@ \
	  --lef $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,--lef $(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(KIT_LEF)/fakeregfile_128x64.lef --macro fakeregfile_128x64 \
	  $$(foreach block,$$(PICTURE_BLOCKS_$(1)),--lef build/$$(block)/$$(block).lef --macro $$(block)) 2> /dev/null
endef

# The top reads each partition as a LEF of its routed block and one timing view per corner, each written in
# a session with that corner alone from the extracted parasitics. The rules take the level, its design's name
# (which names the views) and the level's setup files.
define abstract_rules
.PHONY: abstract-$(1)
abstract-$(1): build/$(1)/$(2).lef

build/$(1)/abstract.stamp: build/$(1)/final.odb FORCE
	@$(STAMP) $$@ build/$(1)/final.odb $(call SDC,$(1)) $(FLOW_LIB) flow/stages/abstract.tcl $(3)

build/$(1)/$(2).lef: build/$(1)/abstract.stamp
	@rm -f build/$(1)/$(2).lef
	$$(call openroad_stage,$(1),abstract,CORNER=fast)
	$$(call openroad_stage,$(1),abstract,CORNER=typical)
	$$(call openroad_stage,$(1),abstract,CORNER=slow)
endef

BLOCK_VIEWS := $(foreach block,$(PARTITIONS),build/$(block)/$(block).lef build/$(block)/size.json)
FLOORPLAN_INPUTS_hhm_top = $(BLOCK_VIEWS)
BLOCK_VIEWS_hhm_top = $(BLOCK_VIEWS)
PICTURE_BLOCKS_hhm_top = $(PARTITIONS)

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(PARTITIONS) hhm_top,$(eval $(call abstract_rules,$(level),$(level),$(call SETUP,$(level)))))

# CLOCK TREE, ROUTING AND GDS
# Stages after placement run cts, groute, route and final, each saving build/LEVEL/STAGE.odb; final also
# writes final.def and final.v, and the GDS is streamed from final.def with the kit's cell layouts (and the
# partitions' GDS at the top). The SRAM has no layout in the kit and stays an empty cell, which sign-off
# takes as a black box.
ROUTE_LIB := flow/lib/route.tcl
KIT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BLOCK_LIBS := $(foreach block,$(PARTITIONS),$(foreach corner,slow typical fast,build/$(block)/$(block)_$(corner).lib) \
  build/$(block)/$(block)_slow.latency)
BLOCK_LIBS_hhm_top = $(BLOCK_LIBS)
BLOCK_GDS_hhm_top = $(foreach block,$(PARTITIONS),build/$(block)/final.gds)

define backend_rules
.PHONY: cts-$(1) groute-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1)
cts-$(1): build/$(1)/cts.odb
groute-$(1): build/$(1)/groute.odb build/$(1)/reports/groute_congestion.png
route-$(1): build/$(1)/route.odb
eco-$(1): build/$(1)/eco.odb
final-$(1): build/$(1)/final.gds
gds-$(1): build/$(1)/final.gds

build/$(1)/cts.stamp: build/$(1)/place.odb FORCE
	@$(STAMP) $$@ $(call THREAD_SETTING,$(1)) build/$(1)/place.odb $(call SDC,$(1)) $(FLOW_LIB) $(ROUTE_LIB) flow/stages/cts.tcl \
	  $(call SETUP,$(1)) $$(BLOCK_VIEWS_$(1)) $$(BLOCK_LIBS_$(1))

build/$(1)/cts.odb: build/$(1)/cts.stamp
	$$(call openroad_stage,$(1),cts)

build/$(1)/groute.stamp: build/$(1)/cts.odb FORCE
	@$(STAMP) $$@ $(call THREAD_SETTING,$(1)) build/$(1)/cts.odb $(call SDC,$(1)) $(FLOW_LIB) $(ROUTE_LIB) flow/stages/groute.tcl \
	  $(call SETUP,$(1)) $$(BLOCK_VIEWS_$(1)) $$(BLOCK_LIBS_$(1))

# The router's congestion map is drawn only in a session with the GUI, which runs off screen here.
build/$(1)/groute.odb: build/$(1)/groute.stamp
	$$(call openroad_stage,$(1),groute,QT_QPA_PLATFORM=offscreen,-gui)

build/$(1)/reports/groute_congestion.png: build/$(1)/groute.odb flow/scripts/congestion.py
	$(PICTURE_PYTHON) flow/scripts/congestion.py --map build/$(1)/reports/groute_congestion.csv --png $$@ \
	  --def build/$(1)/place.def --lef $(KIT_LEF)/fakeregfile_128x64.lef --macro fakeregfile_128x64 \
	  $$(foreach block,$$(PICTURE_BLOCKS_$(1)),--lef build/$$(block)/$$(block).lef --macro $$(block))

build/$(1)/route.stamp: build/$(1)/groute.odb FORCE
	@$(STAMP) $$@ $(call THREAD_SETTING,$(1)) build/$(1)/groute.odb $(call SDC,$(1)) $(FLOW_LIB) $(ROUTE_LIB) flow/stages/route.tcl \
	  $(call SETUP,$(1)) $$(BLOCK_VIEWS_$(1)) $$(BLOCK_LIBS_$(1))

build/$(1)/route.odb: build/$(1)/route.stamp
	$$(call openroad_stage,$(1),route)

build/$(1)/eco.stamp: build/$(1)/route.odb FORCE
	@$(STAMP) $$@ $(call THREAD_SETTING,$(1)) build/$(1)/route.odb $(call SDC,$(1)) $(FLOW_LIB) $(ROUTE_LIB) flow/stages/eco_extract.tcl \
	  flow/stages/$$(or $$(ECO_REPAIR_$(1)),eco).tcl flow/stages/eco_reroute.tcl \
	  $(call SETUP,$(1)) $$(BLOCK_VIEWS_$(1)) $$(BLOCK_LIBS_$(1))

build/$(1)/eco.odb: build/$(1)/eco.stamp
	$$(call openroad_stage,$(1),eco_extract)
	$$(call openroad_stage,$(1),$$(or $$(ECO_REPAIR_$(1)),eco))
	$$(call openroad_stage,$(1),eco_reroute,ROUTE_FROM=eco_groute ROUTE_TO=eco)

build/$(1)/final.stamp: build/$(1)/$$(FINAL_SOURCE_$(1)).odb FORCE
	@$(STAMP) $$@ $(call THREAD_SETTING,$(1)) build/$(1)/$$(FINAL_SOURCE_$(1)).odb $(call SDC,$(1)) $(FLOW_LIB) $(ROUTE_LIB) flow/stages/final.tcl \
	  $(call SETUP,$(1)) $$(BLOCK_VIEWS_$(1)) $$(BLOCK_LIBS_$(1))

build/$(1)/final.odb: build/$(1)/final.stamp
	$$(call openroad_stage,$(1),final,FINAL_SOURCE=$$(FINAL_SOURCE_$(1)))

build/$(1)/gds.stamp: build/$(1)/final.odb FORCE
	@$(STAMP) $$@ build/$(1)/final.def flow/scripts/stream.py $$(BLOCK_GDS_$(1))

build/$(1)/final.gds: build/$(1)/gds.stamp
	@start=$$$$(date +%s); \
	$(PICTURE_PYTHON) flow/scripts/stream.py --def build/$(1)/final.def --top $(1) --out $$@ \
	  --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,--lef $(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(KIT_LEF)/fakeregfile_128x64.lef $$(foreach block,$$(PICTURE_BLOCKS_$(1)),--lef build/$$(block)/$$(block).lef) \
	  $(foreach gds,$(KIT_GDS),--gds $(gds)) $$(foreach gds,$$(BLOCK_GDS_$(1)),--gds $$(gds)) \
	  --allow-empty fakeregfile_128x64 > build/$(1)/logs/stream.log 2>&1 || { tail -5 build/$(1)/logs/stream.log; exit 1; }; \
	echo "gds $$$$(( $$$$(date +%s) - start )) s" >> build/$(1)/logs/times.txt
endef

# Every level's routed database is repaired on extracted parasitics (flow/stages/eco.tcl) before the final
# stage; the top's then gets threshold-voltage swaps alone (eco_vt) and the split of its slow wires (eco_split),
# both below.
FINAL_SOURCE_sketch_row = eco
FINAL_SOURCE_flow_cache = eco
FINAL_SOURCE_hhm_top = eco_split

# The top's setup repair stopped in its first move under the incremental global route (GRT-0703), as the ECO
# row's had, so the top takes the ECO level's repair, with a global route of the whole top for the changed nets.
ECO_REPAIR_hhm_top = eco_repair

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

# After its ECO route the top repairs setup once more on the extracted parasitics, by threshold-voltage swaps
# alone (flow/stages/eco_vt.tcl, margin in flow/hhm_top/eco_vt.tcl), so that no wire is routed again.
build/hhm_top/eco_vt.stamp: build/hhm_top/eco.odb FORCE
	@$(STAMP) $@ $(call THREAD_SETTING,hhm_top) build/hhm_top/eco.odb $(call SDC,hhm_top) $(FLOW_LIB) $(ROUTE_LIB) \
	  flow/stages/eco_vt_extract.tcl flow/stages/eco_vt.tcl flow/hhm_top/eco_vt.tcl $(call SETUP,hhm_top) \
	  $(BLOCK_VIEWS_hhm_top) $(BLOCK_LIBS_hhm_top)

build/hhm_top/eco_vt.odb: build/hhm_top/eco_vt.stamp
	$(call openroad_stage,hhm_top,eco_vt_extract)
	$(call openroad_stage,hhm_top,eco_vt)

# Then each input pin still over the slew in flow/hhm_top/eco_split.tcl on the extracted parasitics, at the end
# of a long wire, gets a buffer half-way along it (flow/stages/eco_split.tcl), and eco_reroute routes the split
# nets alone. The ECO top takes the same stage after its own repair.
# $(1): level, $(2): the stage that the split starts from, $(3): further inputs of the stamp
define eco_split_rules
build/$(1)/eco_split.stamp: build/$(1)/$(2).odb FORCE
	@$$(STAMP) $$@ $(call THREAD_SETTING,$(1)) build/$(1)/$(2).odb $(call SDC,hhm_top) $(FLOW_LIB) $(ROUTE_LIB) \
	  flow/stages/eco_split_extract.tcl flow/stages/eco_split.tcl flow/stages/eco_reroute.tcl flow/$(1)/eco_split.tcl \
	  flow/hhm_top/eco_split.tcl $(3)

build/$(1)/eco_split.odb: build/$(1)/eco_split.stamp
	$$(call openroad_stage,$(1),eco_split_extract,SPLIT_FROM=$(2))
	$$(call openroad_stage,$(1),eco_split,SPLIT_FROM=$(2))
	$$(call openroad_stage,$(1),eco_reroute,ROUTE_FROM=eco_split_groute ROUTE_TO=eco_split,,eco_split_reroute)
endef
$(eval $(call eco_split_rules,hhm_top,eco_vt,$(call SETUP,hhm_top) $(BLOCK_VIEWS_hhm_top) $(BLOCK_LIBS_hhm_top)))

build/hhm_top/floorplan.stamp: $(foreach block,$(PARTITIONS),build/$(block)/$(block).lef)

# AGING ECO SOURCES
# The frozen design builds from the tree as it is. The ECO's RTL, model, bench and cases are patches in eco/,
# applied in name order to a fresh copy of the sources in build/eco/src whenever a patch or a copied file
# changes. Fuzz is refused, so a patch whose context has drifted stops the build.
ECO_SOURCES = design.json $(shell find rtl tb model tests designs -type f -not -path '*/__pycache__/*' \
  -not -path '*/.pytest_cache/*' -not -name '*.pyc' | sort)
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources
eco-sources: build/eco/patches.txt

build/eco/sources.stamp: FORCE
	@$(STAMP) $@ $(ECO_SOURCES) $(ECO_PATCHES)

build/eco/patches.txt: build/eco/sources.stamp
	@rm -rf build/eco/src $@
	@mkdir -p build/eco/src
	@cp --parents $(ECO_SOURCES) build/eco/src
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-sources: $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward --fuzz=0 --quiet -d build/eco/src -i $(CURDIR)/$$patch \
	    || { echo "eco-sources: $$patch does not apply to the frozen sources"; exit 1; }; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@

# HAND-OFF VIEWS
# One folder a design under build/handoff: the top's merged GDS, every level's final netlist and SPEF, the SDC of
# every level and mode (the partitions' SDCs carry their port budgets), and the LEF and the Liberty views at SS,
# TT and FF of each partition and of the top, which the abstract stage writes with the LEF. The ECO's set takes
# the ECO row's and the ECO top's folders, whose views keep the base levels' names, and the base cache's. A view
# that is missing stops the target; none is committed.
HANDOFF_LIBS = $(foreach level,$(1),build/$(level)/$(level).lef)

.PHONY: handoff handoff-base handoff-eco
handoff: handoff-base handoff-eco

handoff-base: build/hhm_top/final.gds $(call HANDOFF_LIBS,$(LEVELS))
	$(PYTHON) flow/scripts/handoff.py --out build/handoff/base --top hhm_top \
	  --level sketch_row=build/sketch_row --level flow_cache=build/flow_cache --level hhm_top=build/hhm_top \
	  --sdc constraints --budgets doc/integration.rst

handoff-eco: build/hhm_top_eco/final.gds build/sketch_row_eco/sketch_row.lef build/flow_cache/flow_cache.lef \
  build/hhm_top_eco/hhm_top.lef
	$(PYTHON) flow/scripts/handoff.py --out build/handoff/eco --top hhm_top \
	  --level sketch_row=build/sketch_row_eco --level flow_cache=build/flow_cache --level hhm_top=build/hhm_top_eco \
	  --sdc constraints --budgets doc/integration.rst

# AGING ECO ON THE ROUTED ROW
# The level sketch_row_eco synthesises the patched sources with the row's own settings, so that registers
# keep their names, and brings the change into the row's signed-off database instead of building a new one.
# Its stages: eco_compare (changed endpoints), eco_patch (logic, placement and global route of the changed
# nets), eco_reroute (their detailed route), the shared eco_extract, the repair eco_repair, eco_reroute again, and
# the shared final stage. Run it with the base's files held, for example
#   make eco-sketch_row_eco -o build/sketch_row/final.odb -o build/sketch_row/synth.v
ECO_RTL = $(addprefix build/eco/src/,$(RTL))
ECO_SETUP := flow/sketch_row_eco/setup.tcl flow/sketch_row_eco/clock.tcl $(call SETUP,sketch_row)
ECO_BUILD := build/sketch_row_eco
SDC_sketch_row_eco = $(call SDC,sketch_row)

.PHONY: synth-sketch_row_eco eco-sketch_row_eco
synth-sketch_row_eco: $(ECO_BUILD)/synth.v
eco-sketch_row_eco: $(ECO_BUILD)/final.gds

# The ECO row's abstract keeps the row's macro name, since all four instances of the top take it in place of
# the base row's.
$(eval $(call abstract_rules,sketch_row_eco,sketch_row,$(ECO_SETUP)))

$(ECO_BUILD)/synth.stamp: build/eco/patches.txt FORCE
	@$(STAMP) $@ $(ECO_RTL) flow/synth/synth.tcl flow/lib/kit.tcl flow/sketch_row/setup.tcl --setting rtl="$(ECO_RTL)"

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	@mkdir -p $(ECO_BUILD)/logs
	@start=$$(date +%s); \
	LEVEL=sketch_row OUT_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" \
	  $(YOSYS) -q -l $(ECO_BUILD)/logs/synth.log -c flow/synth/synth.tcl > /dev/null 2>&1 \
	  || { grep -m5 -i error $(ECO_BUILD)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/logs/times.txt

$(ECO_BUILD)/compare.stamp: $(ECO_BUILD)/synth.v build/sketch_row/synth.v FORCE
	@$(STAMP) $@ $(ECO_BUILD)/synth.v build/sketch_row/synth.v flow/scripts/eco_cones.py flow/lib/kit.tcl \
	  flow/lib/common.tcl flow/stages/eco_compare.tcl $(ECO_SETUP)

$(ECO_BUILD)/reports/eco_endpoints.txt: $(ECO_BUILD)/compare.stamp
	$(call openroad_stage,sketch_row_eco,eco_compare)

$(ECO_BUILD)/patch.stamp: $(ECO_BUILD)/reports/eco_endpoints.txt build/sketch_row/final.odb FORCE
	@$(STAMP) $@ $(call THREAD_SETTING,sketch_row_eco) $(ECO_BUILD)/reports/eco_endpoints.txt build/sketch_row/final.odb $(ECO_BUILD)/synth.v \
	  $(ECO_BUILD)/abc.constr $(call SDC,sketch_row) $(FLOW_LIB) $(ROUTE_LIB) flow/scripts/eco_cones.py \
	  flow/stages/eco_patch.tcl flow/sketch_row_eco/cut.sv $(ECO_SETUP)

$(ECO_BUILD)/patch.odb: $(ECO_BUILD)/patch.stamp
	$(call openroad_stage,sketch_row_eco,eco_patch)

$(ECO_BUILD)/route.stamp: $(ECO_BUILD)/patch.odb FORCE
	@$(STAMP) $@ $(call THREAD_SETTING,sketch_row_eco) $(ECO_BUILD)/patch.odb $(call SDC,sketch_row) $(FLOW_LIB) $(ROUTE_LIB) flow/stages/eco_reroute.tcl \
	  $(ECO_SETUP)

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/route.stamp
	$(call openroad_stage,sketch_row_eco,eco_reroute,ROUTE_FROM=patch ROUTE_TO=route)

# The repair on extracted parasitics is the base's, with the start cells held in place and a global route of
# the whole row in place of the incremental one; its detailed route keeps the unchanged wires.
$(ECO_BUILD)/eco.stamp: $(ECO_BUILD)/route.odb FORCE
	@$(STAMP) $@ $(call THREAD_SETTING,sketch_row_eco) $(ECO_BUILD)/route.odb $(call SDC,sketch_row) $(FLOW_LIB) $(ROUTE_LIB) flow/stages/eco_extract.tcl \
	  flow/stages/eco_repair.tcl flow/stages/eco_reroute.tcl $(ECO_SETUP)

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.stamp
	$(call openroad_stage,sketch_row_eco,eco_extract)
	$(call openroad_stage,sketch_row_eco,eco_repair)
	$(call openroad_stage,sketch_row_eco,eco_reroute,ROUTE_FROM=eco_groute ROUTE_TO=eco)

$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/eco.odb FORCE
	@$(STAMP) $@ $(call THREAD_SETTING,sketch_row_eco) $(ECO_BUILD)/eco.odb $(call SDC,sketch_row) $(FLOW_LIB) $(ROUTE_LIB) flow/stages/final.tcl $(ECO_SETUP)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	$(call openroad_stage,sketch_row_eco,final,FINAL_SOURCE=eco)

$(ECO_BUILD)/gds.stamp: $(ECO_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(ECO_BUILD)/final.def flow/scripts/stream.py

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.stamp
	@start=$$(date +%s); \
	$(PICTURE_PYTHON) flow/scripts/stream.py --def $(ECO_BUILD)/final.def --top sketch_row --out $@ \
	  --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,--lef $(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(KIT_LEF)/fakeregfile_128x64.lef $(foreach gds,$(KIT_GDS),--gds $(gds)) \
	  --allow-empty fakeregfile_128x64 > $(ECO_BUILD)/logs/stream.log 2>&1 || { tail -5 $(ECO_BUILD)/logs/stream.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/logs/times.txt

# AGING ECO OF THE TOP
# The level hhm_top_eco brings the ECO row into the signed-off top without a new layout. Its stage eco_views
# gives the four row instances the ECO row's abstract in place of the base row's (the cache keeps its own), and
# the top then takes the shared eco_extract, the repair eco_repair (held to the paths through the rows' pins),
# eco_reroute of the nets that the repair changed, the split of slow wires (eco_split, as the top's), the shared
# final stage and the stream with the ECO row's GDS.
# Run it with the base's files held, for example
#   make eco-hhm_top_eco -o build/hhm_top/final.odb -o build/hhm_top/final.gds -o build/hhm_top/synth.v \
#     -o build/sketch_row_eco/final.odb -o build/sketch_row_eco/final.gds -o build/flow_cache/flow_cache.lef ...
TOP_ECO_BUILD := build/hhm_top_eco
TOP_ECO_SETUP := flow/hhm_top_eco/setup.tcl flow/hhm_top_eco/clock.tcl $(call SETUP,hhm_top)
TOP_ECO_BLOCKS := $(ECO_BUILD)/sketch_row build/flow_cache/flow_cache
TOP_ECO_VIEWS := $(foreach block,$(TOP_ECO_BLOCKS),$(block).lef $(foreach corner,slow typical fast,$(block)_$(corner).lib))
TOP_ECO_GDS := $(ECO_BUILD)/final.gds build/flow_cache/final.gds
SDC_hhm_top_eco = $(call SDC,hhm_top)

.PHONY: eco-hhm_top_eco
eco-hhm_top_eco: $(TOP_ECO_BUILD)/final.gds

$(TOP_ECO_BUILD)/views.stamp: build/hhm_top/final.odb $(ECO_BUILD)/sketch_row.lef build/flow_cache/flow_cache.lef FORCE
	@$(STAMP) $@ $(call THREAD_SETTING,hhm_top_eco) build/hhm_top/final.odb $(call SDC,hhm_top) $(FLOW_LIB) flow/stages/eco_views.tcl $(TOP_ECO_SETUP) \
	  $(TOP_ECO_VIEWS)

$(TOP_ECO_BUILD)/route.odb: $(TOP_ECO_BUILD)/views.stamp
	$(call openroad_stage,hhm_top_eco,eco_views)

$(TOP_ECO_BUILD)/eco.stamp: $(TOP_ECO_BUILD)/route.odb FORCE
	@$(STAMP) $@ $(call THREAD_SETTING,hhm_top_eco) $(TOP_ECO_BUILD)/route.odb $(call SDC,hhm_top) $(FLOW_LIB) $(ROUTE_LIB) flow/stages/eco_extract.tcl \
	  flow/stages/eco_repair.tcl flow/stages/eco_reroute.tcl $(TOP_ECO_SETUP) $(TOP_ECO_VIEWS)

$(TOP_ECO_BUILD)/eco.odb: $(TOP_ECO_BUILD)/eco.stamp
	$(call openroad_stage,hhm_top_eco,eco_extract)
	$(call openroad_stage,hhm_top_eco,eco_repair)
	$(call openroad_stage,hhm_top_eco,eco_reroute,ROUTE_FROM=eco_groute ROUTE_TO=eco)

$(eval $(call eco_split_rules,hhm_top_eco,eco,$(TOP_ECO_SETUP) $(TOP_ECO_VIEWS)))

$(TOP_ECO_BUILD)/final.stamp: $(TOP_ECO_BUILD)/eco_split.odb FORCE
	@$(STAMP) $@ $(call THREAD_SETTING,hhm_top_eco) $(TOP_ECO_BUILD)/eco_split.odb $(call SDC,hhm_top) $(FLOW_LIB) $(ROUTE_LIB) flow/stages/final.tcl \
	  $(TOP_ECO_SETUP) $(TOP_ECO_VIEWS)

$(TOP_ECO_BUILD)/final.odb: $(TOP_ECO_BUILD)/final.stamp
	$(call openroad_stage,hhm_top_eco,final,FINAL_SOURCE=eco_split)

$(TOP_ECO_BUILD)/gds.stamp: $(TOP_ECO_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(TOP_ECO_BUILD)/final.def flow/scripts/stream.py $(TOP_ECO_GDS)

$(TOP_ECO_BUILD)/final.gds: $(TOP_ECO_BUILD)/gds.stamp
	@start=$$(date +%s); \
	$(PICTURE_PYTHON) flow/scripts/stream.py --def $(TOP_ECO_BUILD)/final.def --top hhm_top --out $@ \
	  --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,--lef $(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(KIT_LEF)/fakeregfile_128x64.lef $(foreach block,$(TOP_ECO_BLOCKS),--lef $(block).lef) \
	  $(foreach gds,$(KIT_GDS) $(TOP_ECO_GDS),--gds $(gds)) \
	  --allow-empty fakeregfile_128x64 > $(TOP_ECO_BUILD)/logs/stream.log 2>&1 || { tail -5 $(TOP_ECO_BUILD)/logs/stream.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(TOP_ECO_BUILD)/logs/times.txt

# The hand-off takes the ECO top's LEF and Liberty views, which its abstract writes as hhm_top.
$(eval $(call abstract_rules,hhm_top_eco,hhm_top,$(TOP_ECO_SETUP) $(TOP_ECO_VIEWS)))

.PHONY: synth floorplan place final
synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
final: $(foreach level,$(LEVELS),final-$(level))

# SIGN-OFF
# Every level to GDS, then signoff run on each level in hierarchy order and the project's own checks.
.PHONY: signoff
signoff:
	THREADS=$(THREADS) checks/signoff.sh

# CI: SKETCH_ROW THROUGH GLOBAL PLACEMENT
.PHONY: ci-place-sketch_row
ci-place-sketch_row: build/sketch_row/gplace.odb
	@LEVEL=sketch_row THREADS=$(THREADS) SDC=$(call SDC,sketch_row) STAGE=gplace \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log build/sketch_row/logs/check.log flow/stages/check.tcl \
	  > /dev/null 2>&1; status=$$?; grep "^CHECK" build/sketch_row/logs/check.log; exit $$status

# PROJECT CHECKS
include checks/Makefile.inc

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	THREADS=$(THREADS) checks/ci.sh

# TESTS
.PHONY: test-model bench
test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

bench:
	signoff run signoff/hhm_top.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench
