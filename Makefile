SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 4
CLK_PERIOD ?= 1040
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

# kit views
# Vt flavours in order of preference. The first one gives the flops, ties and
# clock buffers. Synthesis maps to the first two, and timing repair may also
# swap to SLVT.
SYNTH_VTS := L R
FLOW_VTS := L R SL
KIT_DIR := build/kit

kit_libs = $(foreach vt,$(2),\
  $(KIT_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib \
  $(KIT_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib \
  $(KIT_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib \
  $(KIT_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib \
  $(KIT_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

SS_LIBS := $(call kit_libs,SS,$(FLOW_VTS))
FF_LIBS := $(call kit_libs,FF,$(FLOW_VTS))
TT_LIBS := $(call kit_libs,TT,$(FLOW_VTS))
SYNTH_LIBS := $(call kit_libs,SS,$(SYNTH_VTS))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib

$(KIT_DIR)/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(KIT_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

export FLOW_HOME PLATFORM_DIR THREADS CLK_PERIOD
export SS_LIBS TT_LIBS FF_LIBS MACRO_LIBS

design_files = $(shell jq -r '.files[]' $(1))
LANE_RTL = $(call design_files,designs/hru_lane.json)
TOP_RTL = $(call design_files,design.json)

# source stamps
# Stages depend on the content of their sources, not on their dates. Each
# source has a checksum under build/stamps that is rewritten only when the
# content changes, so a fresh checkout reruns nothing that is current. The
# stamps are written while make reads this file: made by a rule, a stamp
# whose recipe ran counted as remade although its file stayed as it was,
# and a fresh checkout rebuilt the lane from its scan stage.
STAMPED_SOURCES := $(shell find flow constraints scripts eco rtl designs -type f \
  ! -name '*.pyc' ! -path '*/__pycache__/*') design.json
STAMP_STATUS := $(shell scripts/flow/stamp_sources.sh $(STAMPED_SOURCES) && echo ok)
ifneq ($(STAMP_STATUS),ok)
$(error the source stamps could not be written)
endif
source_stamps = $(patsubst %,build/stamps/%.sha256,$(1))

# synthesis
# The adder map is left out and ABC runs on its own after the generic passes,
# mapping for delay. DFFHQx4 has no scan twin, so it is never used.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_ENV = DESIGN_TOP=$(1) BUILD_DIR=build/$(1) REPORT_DIR=build/$(1)/reports \
  SYNTH_LIBS="$(SYNTH_LIBS)" DFF_LIB=$(KIT_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  DONT_USE_CELLS="$(DONT_USE)" ABC_SCRIPT=$(FLOW_HOME)/scripts/abc_speed.script \
  ABC_DRIVER_CELL=BUFx2_ASAP7_75t_L ABC_LOAD_FF=3.898 \
  TIEHI_CELL="TIEHIx1_ASAP7_75t_L H" TIELO_CELL="TIELOx1_ASAP7_75t_L L" \
  BUFFER_CELL="BUFx2_ASAP7_75t_L A Y"

# A stage writes its netlist beside the old one and replaces it only when the
# content changed, so that later stages are not rerun for an RTL comment.
# Synthesis depends on one stamp over all its sources (written while make
# reads this file, like the sources' own stamps). At the end of the recipe
# the synthesis stamp, and the sources' stamp when the netlist is unchanged,
# take the date of the netlist, or of a newer kit library, which the netlist
# then takes too. The netlist is then never older than the synthesis stamp,
# so that make -q and make -n report synthesis as current whenever make
# itself would rerun nothing.
synth_inputs = build/stamps/synth/$(1).sha256
LANE_SYNTH_SOURCES := $(LANE_RTL) designs/hru_lane.json flow/common/synth.tcl
TOP_SYNTH_SOURCES := $(TOP_RTL) design.json flow/common/synth.tcl
SYNTH_STAMP_STATUS := $(shell scripts/flow/stamp_group.sh $(call synth_inputs,hru_lane) $(LANE_SYNTH_SOURCES) \
  && scripts/flow/stamp_group.sh $(call synth_inputs,hru) $(TOP_SYNTH_SOURCES) && echo ok)
ifneq ($(SYNTH_STAMP_STATUS),ok)
$(error the synthesis source stamps could not be written)
endif

define synthesize
	@mkdir -p build/$(1)/reports build/$(1)/logs
	$(SYNTH_ENV) RTL_FILES="$(2)" BLACKBOX_MODULES="$(3)" MACRO_LIBS="$(MACRO_LIBS)" \
	  $(YOSYS) -q -l build/$(1)/logs/1_synth.log -c flow/common/synth.tcl
	cmp -s build/$(1)/1_synth.v.new build/$(1)/1_synth.v \
	  && rm build/$(1)/1_synth.v.new || mv build/$(1)/1_synth.v.new build/$(1)/1_synth.v
	newest=$$(ls -t build/$(1)/1_synth.v $(SYNTH_LIBS) | head -n 1) \
	  && touch -r $$newest build/$(1)/1_synth.v $(call synth_inputs,$(1)) $@
endef

build/hru_lane/1_synth.stamp: $(call synth_inputs,hru_lane) $(SYNTH_LIBS)
	$(call synthesize,hru_lane,$(LANE_RTL),)

build/hru/1_synth.stamp: $(call synth_inputs,hru) $(SYNTH_LIBS)
	$(call synthesize,hru,$(TOP_RTL),hru_lane)

build/%/1_synth.v: build/%/1_synth.stamp ;

# physical stages
# Each stage reads the previous stage's database and writes its own, with a
# log and reports under the level's build folder.
run_stage = LEVEL=$(1) $(OPENROAD) -exit -no_init \
  -log build/$(1)/logs/$(2).log $(3)

build/%/1_scan.odb: build/%/1_synth.v $(SS_LIBS) $(FF_LIBS) $(call source_stamps,scripts/flow/scan_replace.tcl flow/%/setup.tcl flow/common/procs.tcl constraints/%.func.sdc constraints/%.common.sdc)
	$(call run_stage,$*,1_scan,scripts/flow/scan_replace.tcl)

build/%/2_floorplan.odb: build/%/1_scan.odb $(call source_stamps,flow/%/floorplan.tcl flow/%/setup.tcl flow/common/procs.tcl)
	$(call run_stage,$*,2_floorplan,flow/$*/floorplan.tcl)

build/%/2_pdn.odb: build/%/2_floorplan.odb $(call source_stamps,flow/%/pdn.tcl flow/%/setup.tcl flow/common/procs.tcl)
	$(call run_stage,$*,2_pdn,flow/$*/pdn.tcl)

build/%/3_place.odb: build/%/2_pdn.odb $(call source_stamps,flow/%/place.tcl scripts/flow/scan_stitch.tcl flow/%/setup.tcl flow/common/procs.tcl constraints/%.func.sdc constraints/%.common.sdc)
	$(call run_stage,$*,3_place,flow/$*/place.tcl)

build/%/3_global_place.odb: build/%/2_pdn.odb $(call source_stamps,flow/%/place.tcl scripts/flow/scan_stitch.tcl flow/%/setup.tcl flow/common/procs.tcl constraints/%.func.sdc constraints/%.common.sdc)
	PLACE_STOP=global $(call run_stage,$*,3_global_place,flow/$*/place.tcl)

build/%/4_cts.odb: build/%/3_place.odb $(call source_stamps,flow/%/cts.tcl flow/%/setup.tcl flow/common/procs.tcl constraints/%.func.sdc constraints/%.common.sdc)
	$(call run_stage,$*,4_cts,flow/$*/cts.tcl)

build/%/5_1_shift.odb: build/%/4_cts.odb $(call source_stamps,flow/common/route_shift.tcl flow/%/setup.tcl flow/common/procs.tcl constraints/%.shift.sdc constraints/%.common.sdc)
	$(call run_stage,$*,5_1_shift,flow/common/route_shift.tcl)

build/%/5_1_grt.odb: build/%/5_1_shift.odb $(call source_stamps,flow/common/route.tcl flow/%/setup.tcl flow/common/procs.tcl constraints/%.func.sdc constraints/%.common.sdc)
	$(call run_stage,$*,5_1_grt,flow/common/route.tcl)

build/%/5_2_route.odb: build/%/5_1_grt.odb $(call source_stamps,flow/common/detail_route.tcl flow/%/setup.tcl)
	$(call run_stage,$*,5_2_route,flow/common/detail_route.tcl)

build/%/6_final.odb: build/%/5_2_route.odb $(call source_stamps,flow/common/final.tcl flow/%/setup.tcl flow/common/procs.tcl constraints/%.func.sdc constraints/%.common.sdc)
	$(call run_stage,$*,6_final,flow/common/final.tcl)

build/%/6_final.def build/%/6_final.v build/%/6_final.spef: build/%/6_final.odb ;

# GDS
# KLayout reads the DEF with the kit's LEFs and replaces each cell by its
# GDS. The SRAMs have no layout in the kit and stay empty.
PYTHON_EXE ?= /opt/eda/bin/python
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
build/hru/6_final.gds: BLOCK_LEFS := build/hru_lane/hru_lane.lef
build/hru/6_final.gds: BLOCK_GDS := build/hru_lane/6_final.gds
build/hru/6_final.gds: build/hru_lane/6_final.gds

# level, DEF, GDS
define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(dir $(2))klayout.lyt --lef-files $(KIT_LEFS) $(BLOCK_LEFS) --reference-dir $(dir $(2))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2) \
	  -rd in_files="$(KIT_GDS) $(BLOCK_GDS)" -rd seal_file="" -rd out_file=$(3) \
	  -rd tech_file=$(dir $(2))klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(basename $(3))_gds.log 2>&1
endef

build/%/6_final.gds: build/%/6_final.def
	$(call stream_gds,$*,$<,$@)

build/%/6_final.png: build/%/6_final.odb $(call source_stamps,scripts/flow/save_image.py)
	$(OPENROAD) -python -exit scripts/flow/save_image.py $< $@ > build/$*/logs/6_image.log 2>&1

build/%/6_final_layout.png: build/%/6_final.gds $(call source_stamps,scripts/flow/gds_image.py)
	klayout -zz -rd gds=$< -rd png=$@ -rd width=1200 -r scripts/flow/gds_image.py > build/$*/logs/6_layout_image.log 2>&1

build/%/3_place.png: build/%/3_place.odb $(call source_stamps,scripts/flow/save_image.py)
	$(OPENROAD) -python -exit scripts/flow/save_image.py $< $@ > build/$*/logs/3_image.log 2>&1

# lane views for the top
# The top is built against the routed lane, with views written from its
# final database and extracted wires, one corner a session. The view
# writer stops on the placed database, so no earlier stage serves.
LANE_VIEW_SOURCE ?= 6_final.odb
LANE_VIEWS := build/hru_lane/hru_lane.lef build/hru_lane/hru_lane_clock.txt build/hru_lane/hru_lane_slow.lib build/hru_lane/hru_lane_typical.lib build/hru_lane/hru_lane_fast.lib

build/hru_lane/hru_lane.lef build/hru_lane/hru_lane_clock.txt build/hru_lane/hru_lane_slow.lib &: build/hru_lane/$(LANE_VIEW_SOURCE) $(call source_stamps,scripts/flow/write_abstract.tcl scripts/flow/view_arcs.py constraints/hru_lane.func.sdc constraints/hru_lane.common.sdc)
	ABSTRACT_SOURCE=$(LANE_VIEW_SOURCE) ABSTRACT_CORNER=slow $(call run_stage,hru_lane,views_slow,scripts/flow/write_abstract.tcl)

build/hru_lane/hru_lane_typical.lib: build/hru_lane/$(LANE_VIEW_SOURCE) $(TT_LIBS) $(call source_stamps,scripts/flow/write_abstract.tcl scripts/flow/view_arcs.py constraints/hru_lane.func.sdc constraints/hru_lane.common.sdc)
	ABSTRACT_SOURCE=$(LANE_VIEW_SOURCE) ABSTRACT_CORNER=typical $(call run_stage,hru_lane,views_typical,scripts/flow/write_abstract.tcl)

build/hru_lane/hru_lane_fast.lib: build/hru_lane/$(LANE_VIEW_SOURCE) $(call source_stamps,scripts/flow/write_abstract.tcl scripts/flow/view_arcs.py constraints/hru_lane.func.sdc constraints/hru_lane.common.sdc)
	ABSTRACT_SOURCE=$(LANE_VIEW_SOURCE) ABSTRACT_CORNER=fast $(call run_stage,hru_lane,views_fast,scripts/flow/write_abstract.tcl)

build/hru/1_scan.odb: $(LANE_VIEWS)

# timing ECOs
# The top's first stepping is closed at 1,040 ps on its final database,
# under close/: a routed ECO, then Vt swaps. The timing ECO to 1,000 ps
# starts from each level's signed-off database and writes its own database,
# views and GDS under eco/.
ECO_DEPS = $(call source_stamps,eco/timing_swap.tcl flow/$(1)/setup.tcl flow/common/procs.tcl constraints/$(1).func.sdc constraints/$(1).common.sdc)

# Before the swaps, a routed ECO buffers the nets that detailed routing made
# too slow for the slew limit and delays the scan inputs short of hold in
# shift mode, and routes what it changed. It lists the inputs short of hold
# at FF in a session for each mode, with the fast corner alone.
FIX_DEPS = $(call source_stamps,eco/route_fix.tcl flow/hru/setup.tcl flow/common/procs.tcl constraints/hru.func.sdc constraints/hru.shift.sdc constraints/hru.common.sdc)

build/hru/close/6_fix.odb: build/hru/6_final.odb $(FIX_DEPS)
	ECO_SOURCE=6_final.odb ECO_DIR=close ECO_NAME=6_fix ECO_STEP=hold_list ECO_MODE=shift $(call run_stage,hru,6_fix_hold_list_shift,eco/route_fix.tcl)
	ECO_SOURCE=6_final.odb ECO_DIR=close ECO_NAME=6_fix ECO_STEP=hold_list ECO_MODE=func $(call run_stage,hru,6_fix_hold_list_func,eco/route_fix.tcl)
	ECO_SOURCE=6_final.odb ECO_DIR=close ECO_NAME=6_fix ECO_STEP=apply $(call run_stage,hru,6_fix,eco/route_fix.tcl)

build/hru/close/6_fix.def build/hru/close/6_fix.v build/hru/close/6_fix.spef: build/hru/close/6_fix.odb ;

build/hru/close/6_final.odb: build/hru/close/6_fix.odb $(call ECO_DEPS,hru)
	ECO_SOURCE=close/6_fix.odb ECO_DIR=close ECO_NAME=6_final ECO_PERIOD=1040 $(call run_stage,hru,7_close,eco/timing_swap.tcl)

build/hru/close/6_final.def build/hru/close/6_final.v build/hru/close/6_final.spef: build/hru/close/6_final.odb ;

build/hru_lane/eco/7_eco.odb: build/hru_lane/6_final.odb $(call ECO_DEPS,hru_lane)
	ECO_SOURCE=6_final.odb ECO_DIR=eco ECO_NAME=7_eco ECO_PERIOD=1000 $(call run_stage,hru_lane,7_eco,eco/timing_swap.tcl)

build/hru/eco/7_eco.odb: build/hru/close/6_final.odb $(call ECO_DEPS,hru) build/hru_lane/eco/hru_lane_slow.lib build/hru_lane/eco/hru_lane_typical.lib build/hru_lane/eco/hru_lane_fast.lib
	ECO_SOURCE=close/6_final.odb ECO_DIR=eco ECO_NAME=7_eco ECO_PERIOD=1000 $(call run_stage,hru,7_eco,eco/timing_swap.tcl)

build/%/eco/7_eco.def build/%/eco/7_eco.v build/%/eco/7_eco.spef: build/%/eco/7_eco.odb ;

build/hru_lane/eco/hru_lane.lef build/hru_lane/eco/hru_lane_clock.txt build/hru_lane/eco/hru_lane_slow.lib &: build/hru_lane/eco/7_eco.odb $(call source_stamps,scripts/flow/write_abstract.tcl scripts/flow/view_arcs.py constraints/hru_lane.func.sdc constraints/hru_lane.common.sdc)
	ABSTRACT_SOURCE=eco/7_eco.odb ABSTRACT_CORNER=slow $(call run_stage,hru_lane,eco_views_slow,scripts/flow/write_abstract.tcl)

build/hru_lane/eco/hru_lane_typical.lib: build/hru_lane/eco/7_eco.odb $(TT_LIBS) $(call source_stamps,scripts/flow/write_abstract.tcl scripts/flow/view_arcs.py constraints/hru_lane.func.sdc constraints/hru_lane.common.sdc)
	ABSTRACT_SOURCE=eco/7_eco.odb ABSTRACT_CORNER=typical $(call run_stage,hru_lane,eco_views_typical,scripts/flow/write_abstract.tcl)

build/hru_lane/eco/hru_lane_fast.lib: build/hru_lane/eco/7_eco.odb $(call source_stamps,scripts/flow/write_abstract.tcl scripts/flow/view_arcs.py constraints/hru_lane.func.sdc constraints/hru_lane.common.sdc)
	ABSTRACT_SOURCE=eco/7_eco.odb ABSTRACT_CORNER=fast $(call run_stage,hru_lane,eco_views_fast,scripts/flow/write_abstract.tcl)

build/hru/eco/7_eco.gds: BLOCK_LEFS := build/hru_lane/eco/hru_lane.lef
build/hru/eco/7_eco.gds: BLOCK_GDS := build/hru_lane/eco/7_eco.gds
build/hru/eco/7_eco.gds: build/hru_lane/eco/7_eco.gds build/hru_lane/eco/hru_lane.lef

build/%/eco/7_eco.gds: build/%/eco/7_eco.def
	$(call stream_gds,$*,$<,$@)

build/hru/close/6_final.gds: BLOCK_LEFS := build/hru_lane/hru_lane.lef
build/hru/close/6_final.gds: BLOCK_GDS := build/hru_lane/6_final.gds
build/hru/close/6_final.gds: build/hru/close/6_final.def build/hru_lane/6_final.gds
	$(call stream_gds,hru,$<,$@)

build/hru/close/6_final_layout.png: build/hru/close/6_final.gds $(call source_stamps,scripts/flow/gds_image.py)
	klayout -zz -rd gds=$< -rd png=$@ -rd width=1200 -r scripts/flow/gds_image.py > build/hru/logs/6_close_layout_image.log 2>&1

build/hru/close/6_final.png: build/hru/close/6_final.odb $(call source_stamps,scripts/flow/save_image.py)
	$(OPENROAD) -python -exit scripts/flow/save_image.py $< $@ > build/hru/logs/6_close_image.log 2>&1

build/%/eco/7_eco_layout.png: build/%/eco/7_eco.gds $(call source_stamps,scripts/flow/gds_image.py)
	klayout -zz -rd gds=$< -rd png=$@ -rd width=1200 -r scripts/flow/gds_image.py > build/$*/logs/7_layout_image.log 2>&1

# The ECO's configurations read the design with the core clock at 1,000 ps,
# which the bench then runs.
build/hru_lane/eco/design_1000.json: DESIGN_CONFIG := designs/hru_lane.json
build/hru/eco/design_1000.json: DESIGN_CONFIG := design.json
build/hru_lane/eco/design_1000.json: $(call source_stamps,designs/hru_lane.json)
build/hru/eco/design_1000.json: $(call source_stamps,design.json)
build/%/eco/design_1000.json:
	@mkdir -p $(@D)
	jq '(.clocks[] | select(.port == "clk")) |= (.period_ns = 1.0 | .target_ns = 1.0)' $(DESIGN_CONFIG) > $@

lane-eco: build/hru_lane/eco/design_1000.json build/hru_lane/eco/7_eco.gds build/hru_lane/eco/hru_lane.lef build/hru_lane/eco/hru_lane_slow.lib build/hru_lane/eco/hru_lane_typical.lib build/hru_lane/eco/hru_lane_fast.lib build/hru_lane/eco/7_eco_layout.png
top-eco: build/hru/eco/design_1000.json build/hru/eco/7_eco.gds build/hru/eco/7_eco_layout.png

# hand-off views
# Each level and stepping gets its GDS, DEF, LEF, Liberty at SS, TT and FF,
# final netlist, extracted wires and one SDC a mode, with every number
# resolved, and a list of their checksums. The top's views are written like the
# lane's, one corner a session.
TOP_VIEW_DEPS = $(call source_stamps,scripts/flow/write_abstract.tcl scripts/flow/view_arcs.py constraints/hru.func.sdc constraints/hru.common.sdc)

build/hru/close/hru.lef build/hru/close/hru_clock.txt build/hru/close/hru_slow.lib &: build/hru/close/6_final.odb $(TOP_VIEW_DEPS)
	ABSTRACT_SOURCE=close/6_final.odb ABSTRACT_CORNER=slow $(call run_stage,hru,views_slow,scripts/flow/write_abstract.tcl)

build/hru/close/hru_typical.lib: build/hru/close/6_final.odb $(TT_LIBS) $(TOP_VIEW_DEPS)
	ABSTRACT_SOURCE=close/6_final.odb ABSTRACT_CORNER=typical $(call run_stage,hru,views_typical,scripts/flow/write_abstract.tcl)

build/hru/close/hru_fast.lib: build/hru/close/6_final.odb $(TOP_VIEW_DEPS)
	ABSTRACT_SOURCE=close/6_final.odb ABSTRACT_CORNER=fast $(call run_stage,hru,views_fast,scripts/flow/write_abstract.tcl)

build/hru/eco/hru.lef build/hru/eco/hru_clock.txt build/hru/eco/hru_slow.lib &: build/hru/eco/7_eco.odb $(TOP_VIEW_DEPS)
	ABSTRACT_SOURCE=eco/7_eco.odb ABSTRACT_CORNER=slow $(call run_stage,hru,eco_views_slow,scripts/flow/write_abstract.tcl)

build/hru/eco/hru_typical.lib: build/hru/eco/7_eco.odb $(TT_LIBS) $(TOP_VIEW_DEPS)
	ABSTRACT_SOURCE=eco/7_eco.odb ABSTRACT_CORNER=typical $(call run_stage,hru,eco_views_typical,scripts/flow/write_abstract.tcl)

build/hru/eco/hru_fast.lib: build/hru/eco/7_eco.odb $(TOP_VIEW_DEPS)
	ABSTRACT_SOURCE=eco/7_eco.odb ABSTRACT_CORNER=fast $(call run_stage,hru,eco_views_fast,scripts/flow/write_abstract.tcl)

# level, hand-off folder, database stem, view folder
define handoff
	@mkdir -p $(2)
	cp build/$(1)/$(3).gds $(2)/$(1).gds
	cp build/$(1)/$(3).def $(2)/$(1).def
	cp build/$(1)/$(4)$(1).lef $(2)/$(1).lef
	for corner in slow typical fast; do cp build/$(1)/$(4)$(1)_$$corner.lib $(2)/$(1)_$$corner.lib || exit 1; done
	cp build/$(1)/$(4)$(1)_clock.txt $(2)/$(1)_clock.txt
	cp build/$(1)/$(3).v $(2)/$(1).v
	cp build/$(1)/$(3).spef $(2)/$(1).spef
	for mode in func shift; do \
	  VIEW_SOURCE=$(3).odb VIEW_MODE=$$mode VIEW_OUT=$(2)/$(1).$$mode.sdc \
	    $(call run_stage,$(1),handoff_$(notdir $(2))_$$mode,scripts/flow/write_sdc.tcl) || exit 1; \
	done
	cd $(2) && sha256sum $(1).gds $(1).def $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1)_clock.txt \
	  $(1).v $(1).spef $(1).func.sdc $(1).shift.sdc > SHA256SUMS
endef

HANDOFF_SDC_DEPS = $(call source_stamps,scripts/flow/write_sdc.tcl)

build/handoff/hru_lane/1040/SHA256SUMS: build/hru_lane/6_final.gds build/hru_lane/6_final.def $(LANE_VIEWS) build/hru_lane/6_final.v $(HANDOFF_SDC_DEPS)
	$(call handoff,hru_lane,$(@D),6_final,)

build/handoff/hru_lane/1000/SHA256SUMS: build/hru_lane/eco/7_eco.gds build/hru_lane/eco/7_eco.def build/hru_lane/eco/hru_lane.lef build/hru_lane/eco/hru_lane_slow.lib build/hru_lane/eco/hru_lane_typical.lib build/hru_lane/eco/hru_lane_fast.lib build/hru_lane/eco/7_eco.v $(HANDOFF_SDC_DEPS)
	$(call handoff,hru_lane,$(@D),eco/7_eco,eco/)

build/handoff/hru/1040/SHA256SUMS: build/hru/close/6_final.gds build/hru/close/6_final.def build/hru/close/hru.lef build/hru/close/hru_slow.lib build/hru/close/hru_typical.lib build/hru/close/hru_fast.lib build/hru/close/6_final.v $(HANDOFF_SDC_DEPS)
	$(call handoff,hru,$(@D),close/6_final,close/)

build/handoff/hru/1000/SHA256SUMS: build/hru/eco/7_eco.gds build/hru/eco/7_eco.def build/hru/eco/hru.lef build/hru/eco/hru_slow.lib build/hru/eco/hru_typical.lib build/hru/eco/hru_fast.lib build/hru/eco/7_eco.v $(HANDOFF_SDC_DEPS)
	$(call handoff,hru,$(@D),eco/7_eco,eco/)

handoff: build/handoff/hru_lane/1040/SHA256SUMS build/handoff/hru/1040/SHA256SUMS
handoff-eco: build/handoff/hru_lane/1000/SHA256SUMS build/handoff/hru/1000/SHA256SUMS

# targets
.PHONY: handoff handoff-eco lane-eco top-eco flat-timing flat-timing-eco clock-slew clock-slew-eco view-timing view-timing-eco signoff lane-synth top-synth lane-views lane-place lane-cts lane-route lane-final top-place top-cts top-route top-final ci-flow floorplan-top early-dbs clean-lane clean-top ci

lane-synth: build/hru_lane/1_synth.v
top-synth: build/hru/1_synth.v

lane-views: $(LANE_VIEWS)
lane-place: build/hru_lane/3_place.odb build/hru_lane/3_place.png
lane-cts: build/hru_lane/4_cts.odb
lane-route: build/hru_lane/5_2_route.odb
lane-final: build/hru_lane/6_final.gds build/hru_lane/6_final.png build/hru_lane/6_final_layout.png
top-place: build/hru/3_place.odb build/hru/3_place.png floorplan-top
top-cts: build/hru/4_cts.odb
top-route: build/hru/5_2_route.odb
top-final: build/hru/6_final.gds build/hru/6_final.png build/hru/6_final_layout.png build/hru/close/6_final.gds build/hru/close/6_final_layout.png build/hru/close/6_final.png

# CI holds the lane through global placement to its floorplan and scan targets.
ci-flow: build/hru_lane/3_global_place.odb scripts/checks/check_floorplan.py
	$(OPENROAD) -python -exit scripts/checks/check_floorplan.py --level hru_lane \
	  --design build/hru_lane/3_global_place.odb

# The top's placed database is held to the same targets. The release run
# calls this as a step of its own, so a failure never stops the top's build.
floorplan-top: build/hru/3_place.odb scripts/checks/check_floorplan.py
	$(OPENROAD) -python -exit scripts/checks/check_floorplan.py --level hru \
	  --design build/hru/3_place.odb

early-dbs:
	@echo build/hru_lane/3_place.odb build/hru/3_place.odb

clean-lane:
	rm -rf build/hru_lane
clean-top:
	rm -rf build/hru

# flat timing across both levels, from their final netlists and parasitics,
# one mode and one corner a session
flat-timing: build/hru/close/6_final.odb build/hru_lane/6_final.odb scripts/checks/flat_timing.tcl
	for mode in func shift; do for corner in slow fast; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner REPORT_DIR=build/flat_timing \
	    TOP_NETLIST=build/hru/close/6_final.v TOP_SPEF=build/hru/close/6_final.spef \
	    sta -no_init -exit scripts/checks/flat_timing.tcl || exit 1; \
	done; done

# the same at 1,000 ps, from both levels' ECO netlists and parasitics
flat-timing-eco: build/hru/eco/7_eco.odb build/hru_lane/eco/7_eco.odb scripts/checks/flat_timing.tcl
	for mode in func shift; do for corner in slow fast; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner CLK_PERIOD=1000 REPORT_DIR=build/flat_timing_eco \
	    TOP_NETLIST=build/hru/eco/7_eco.v TOP_SPEF=build/hru/eco/7_eco.spef \
	    LANE_NETLIST=build/hru_lane/eco/7_eco.v LANE_SPEF=build/hru_lane/eco/7_eco.spef \
	    sta -no_init -exit scripts/checks/flat_timing.tcl || exit 1; \
	done; done

# The top's clock nets at SS on the routed databases of both steppings, held
# 5% under the slew limit of 320 ps.
CLOCK_SLEW_LIMIT ?= 304
clock-slew: build/hru/close/6_final.odb scripts/checks/clock_slew.tcl
	LEVEL=hru CLOCK_SLEW_STAGE=close/6_final.odb CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	  $(OPENROAD) -exit -no_init scripts/checks/clock_slew.tcl

clock-slew-eco: build/hru/eco/7_eco.odb scripts/checks/clock_slew.tcl
	LEVEL=hru CLOCK_SLEW_STAGE=eco/7_eco.odb CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	  $(OPENROAD) -exit -no_init scripts/checks/clock_slew.tcl

# each level's timing views against flat timing of the same netlists and
# parasitics, at the lanes' pins and the top's ports
view-timing: build/hru/close/hru_slow.lib build/hru/close/hru_fast.lib $(LANE_VIEWS) build/hru/close/6_final.odb build/hru_lane/6_final.odb scripts/checks/view_timing.py scripts/checks/view_timing.tcl
	$(PYTHON) scripts/checks/view_timing.py --stepping 1040 --out build/view_timing --jobs 3

view-timing-eco: build/hru/eco/hru_slow.lib build/hru/eco/hru_fast.lib build/hru_lane/eco/hru_lane_slow.lib build/hru_lane/eco/hru_lane_fast.lib build/hru/eco/7_eco.odb build/hru_lane/eco/7_eco.odb scripts/checks/view_timing.py scripts/checks/view_timing.tcl
	$(PYTHON) scripts/checks/view_timing.py --stepping 1000 --out build/view_timing_eco --jobs 3

# sign-off
# Every level is built to GDS, the lane first, then signoff runs on each
# level and the project's own checks follow. It takes hours and is not part
# of CI.
signoff:
	scripts/signoff/run.sh

# continuous integration
# The function checks and the lane's flow run side by side; the script prints
# one line a step and a count.
ci:
	scripts/ci/run.sh
