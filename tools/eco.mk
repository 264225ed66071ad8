# Release 1.1 ECO stages, on the release 1.0 databases

ECO_TILE := $(ECO)/rex_tile
ECO_TILE_RTL = $(addprefix $(ECO_SRC)/,$(TILE_RTL))
ECO_TILE_SDC := $(foreach mode,func bist shift,$(ECO_SRC)/constraints/rex_tile_$(mode).sdc) $(ECO_SRC)/constraints/rex_tile_common.tcl
eco_sdc_modes = SDC_MODES="$(foreach mode,$(1),$(mode) $(ECO_SRC)/constraints/rex_tile_$(mode).sdc)"

# synthesize the patched tile, the reference for the ECO's equivalence checks
ECO_SYNTH_COMMAND = SYNTH_TOP=rex_tile SYNTH_NETLIST=$(ECO_TILE)/synth/rex_tile.v \
	SYNTH_FILES="$(ECO_TILE_RTL)" SYNTH_CELL_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_SDC=$(ECO_SRC)/constraints/rex_tile_func.sdc SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(THREADS) \
	SYNTH_KEEP=rex_engine \
	$(PIN) gatesyn tools/synth.tcl

$(ECO_TILE)/synth/inputs.stamp: $(ECO_SRC)/designs/rex_tile.json FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --text $(call unpinned,$(ECO_SYNTH_COMMAND)) $(ECO_TILE_RTL) tools/synth.tcl $(ECO_TILE_SDC)

$(ECO_TILE)/synth/rex_tile.v: $(ECO_TILE)/synth/inputs.stamp
	$(call run_stage,synth,$(ECO_SYNTH_COMMAND))
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log

# change the routed tile, then finish it and write its views as release 1.0 does
ECO_TILE_COMMAND = STAGE_INPUT=$(TILE)/finish/rex_tile.odb STAGE_DIR=$(ECO_TILE)/eco DESIGN=rex_tile \
	$(call eco_sdc_modes,func bist shift) SCAN_ORDER=$(TILE)/place/scan_order.txt \
	SCAN_CHAINS=$(TILE)/place/scan_chains.txt $(PIN) laypnr -exit flow/tile/eco.tcl
ECO_FINISH_COMMAND = STAGE_INPUT=$(ECO_TILE)/eco/rex_tile.odb STAGE_DIR=$(ECO_TILE)/finish DESIGN=rex_tile \
	$(call eco_sdc_modes,func bist shift) $(PIN) laypnr -exit flow/tile/finish.tcl

$(ECO_TILE)/eco/inputs.stamp: $(TILE)/finish/rex_tile.odb $(ECO_SRC)/designs/rex_tile.json FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --text $(call unpinned,$(ECO_TILE_COMMAND)) $(TILE)/finish/rex_tile.def $(TILE)/place/scan_order.txt \
		flow/tile/eco.tcl $(BACK_END_SETUP) $(ECO_TILE_SDC)

$(ECO_TILE)/eco/rex_tile.odb: $(ECO_TILE)/eco/inputs.stamp
	$(call run_stage,eco,$(ECO_TILE_COMMAND))
	@grep -E "^(eco:|routed) " $(@D)/eco.log

$(ECO_TILE)/finish/inputs.stamp: $(ECO_TILE)/eco/rex_tile.odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --text $(call unpinned,$(ECO_FINISH_COMMAND)) $(ECO_TILE)/eco/rex_tile.def flow/tile/finish.tcl \
		flow/tile/merge_gds.py $(BACK_END_SETUP) $(ECO_TILE_SDC)

$(ECO_TILE)/finish/rex_tile.odb: $(ECO_TILE)/finish/inputs.stamp
	$(call run_stage,finish,$(ECO_FINISH_COMMAND))
	@grep -E "^(finish:|merge:)" $(@D)/finish.log

ECO_VIEW_ABSTRACT_COMMAND = STAGE_INPUT=$(ECO_TILE)/finish/rex_tile.odb STAGE_DIR=$(ECO_TILE)/views/abstract \
	DESIGN=rex_tile $(call eco_sdc_modes,func) $(PIN) laypnr -exit flow/tile/abstract.tcl
eco_view_command = STAGE_INPUT=$(ECO_TILE)/finish/rex_tile.odb STAGE_DIR=$(ECO_TILE)/views DESIGN=rex_tile \
	$(call eco_sdc_modes,func) CORNERS=$(1) $(PIN) laypnr -exit flow/tile/views.tcl

$(ECO_TILE)/views/inputs.stamp: $(ECO_TILE)/finish/rex_tile.odb FORCE
	@mkdir -p $(@D)/abstract
	@$(STAMP) $@ --text $(call unpinned,$(ECO_VIEW_ABSTRACT_COMMAND) $(call eco_view_command,CORNER)) \
		$(ECO_TILE)/finish/rex_tile.def flow/tile/views.tcl flow/tile/abstract.tcl $(BACK_END_SETUP) $(ECO_TILE_SDC)

$(ECO_TILE)/views/rex_tile.lef: $(ECO_TILE)/views/inputs.stamp
	$(call run_stage,abstract,$(ECO_VIEW_ABSTRACT_COMMAND))
	@cp $(@D)/abstract/rex_tile.lef $@
	@grep "^abstract:" $(@D)/abstract.log

$(ECO_TILE)/views/rex_tile_%.lib: $(ECO_TILE)/views/inputs.stamp
	$(call run_stage,view_$*,$(call eco_view_command,$*))

eco-tile-synth: $(ECO_TILE)/synth/rex_tile.v
eco-tile: $(ECO_TILE)/eco/rex_tile.odb
eco-tile-finish: $(ECO_TILE)/finish/rex_tile.odb
eco-tile-views: $(ECO_TILE)/views/rex_tile.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_TILE)/views/rex_tile_$(corner).lib)

# gather the ECO'd tile's hand-off for the top, with the new scan order
eco-tile-handoff: eco-tile-views
	@cp $(foreach file,$(HANDOFF_FILES),$(ECO_TILE)/finish/$(file)) $(ECO_TILE)/eco/scan_chains.txt \
		$(ECO_TILE)/eco/scan_order.txt $(ECO_TILE)/views/
	@cd $(ECO_TILE)/views && ls -l rex_tile.lef $(foreach corner,$(VIEW_CORNERS),rex_tile_$(corner).lib rex_tile_$(corner).spef) \
		$(HANDOFF_FILES) scan_chains.txt scan_order.txt

.PHONY: eco-tile-synth eco-tile eco-tile-finish eco-tile-views eco-tile-handoff
.PRECIOUS: $(ECO_TILE)/%/inputs.stamp $(ECO_TILE)/views/rex_tile_%.lib

# time the release 1.0 top with the changed tile's views, check its routes against the changed
# tile's abstract, then write its layout and views
ECO_TOP := $(ECO)/rex_top
ECO_TILE_VIEWS := $(ECO_TILE)/views
ECO_TILE_GDS := $(ECO_TILE)/finish/rex_tile.gds
ECO_TOP_TILE_LEF := $(ECO_TOP)/views/rex_tile.lef
ECO_TOP_TILE_VIEWS := $(foreach corner,slow fast typical,$(ECO_TILE_VIEWS)/rex_tile_$(corner).lib) $(ECO_TOP_TILE_LEF)
eco_top_back_end = STAGE_INPUT=$(1) STAGE_DIR=$(ECO_TOP)/$(2) DESIGN=rex_top SDC_FILE= \
	SDC_MODES="$(foreach mode,$(TOP_MODES),$(mode) constraints/rex_top_$(mode).sdc)" \
	TECH_LEF=$(TOP_TECH_LEF) CELL_LEFS="$(TOP_CELL_LEFS)" TILE_LEF=$(TOP_TILE_LEF) \
	SLOW_LIBS="$(TOP_SLOW_LIBS)" FAST_LIBS="$(TOP_FAST_LIBS)" TYPICAL_LIBS="$(TOP_TYPICAL_LIBS)" \
	TILE_LIB=$(ECO_TILE_VIEWS)/rex_tile_slow.lib TILE_FAST_LIB=$(ECO_TILE_VIEWS)/rex_tile_fast.lib \
	TILE_TYPICAL_LIB=$(ECO_TILE_VIEWS)/rex_tile_typical.lib \
	TRACKS_TCL=$(PLATFORM_DIR)/openRoad/make_tracks.tcl RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	RCX_RULES=$(TOP_RCX_RULES) DONT_USE="$(TOP_DONT_USE)" THREADS=$(THREADS) \
	LAYOUT_SETTINGS="$(TOP_LAYOUT_SETTINGS)" $(4) $(TOP_PIN) laypnr -exit flow/top/$(3).tcl
ECO_TOP_COMMAND = $(call eco_top_back_end,$(TOP)/finish/rex_top.odb,finish,eco,ECO_TILE_LEF=$(ECO_TOP_TILE_LEF) \
	KLAYOUT_TECH=$(TOP_KLAYOUT_TECH) CELL_GDS="$(TOP_CELL_GDS)" TILE_GDS=$(ECO_TILE_GDS) PYTHON_EXE=$(PYTHON_EXE))

$(ECO_TOP_TILE_LEF): $(ECO_TILE_VIEWS)/rex_tile.lef $(ECO_TILE)/finish/rex_tile.odb
	@mkdir -p $(@D)
	tclsh flow/top/lean_abstract.tcl $(TOP_TECH_LEF) $(ECO_TILE_VIEWS)/rex_tile.lef $@.lean
	$(TOP_PIN) python3 flow/top/pin_obstructions.py --lef $@.lean --gds $(ECO_TILE_GDS) \
		--tech $(TOP_KLAYOUT_TECH) --cell rex_tile --out $@

$(ECO_TOP)/finish/inputs.stamp: $(TOP)/finish/rex_top.odb $(ECO_TOP_TILE_VIEWS) $(ECO_TILE_GDS) FORCE
	@mkdir -p $(@D)
	@$(TOP_STAMP) $@ --text $(call top_unpinned,$(ECO_TOP_COMMAND)) $(TOP)/finish/rex_top.def flow/top/eco.tcl \
		flow/top/merge_gds.py $(TOP_BACK_END_SETUP) $(TOP_SDC) $(ECO_TOP_TILE_VIEWS) $(ECO_TILE_GDS)

$(ECO_TOP)/finish/rex_top.odb: $(ECO_TOP)/finish/inputs.stamp
	$(call top_stage,eco,$(ECO_TOP_COMMAND))
	@grep -E "^(eco:|merge:)" $(@D)/eco.log

eco_top_view_command = $(call eco_top_back_end,$(ECO_TOP)/finish/rex_top.odb,views,views,CORNERS=$(1))
ECO_TOP_ABSTRACT_COMMAND = $(call eco_top_back_end,$(ECO_TOP)/finish/rex_top.odb,views,abstract)

$(ECO_TOP)/views/inputs.stamp: $(ECO_TOP)/finish/rex_top.odb FORCE
	@mkdir -p $(@D)
	@$(TOP_STAMP) $@ --text $(call top_unpinned,$(ECO_TOP_ABSTRACT_COMMAND) $(call eco_top_view_command,CORNER)) \
		$(ECO_TOP)/finish/rex_top.def flow/top/views.tcl flow/top/abstract.tcl $(TOP_BACK_END_SETUP) $(TOP_SDC) \
		$(ECO_TOP_TILE_VIEWS)

$(ECO_TOP)/views/rex_top.lef: $(ECO_TOP)/views/inputs.stamp
	$(call top_stage,abstract,$(ECO_TOP_ABSTRACT_COMMAND))
	@grep "^abstract:" $(@D)/abstract.log

$(ECO_TOP)/views/rex_top_%.lib: $(ECO_TOP)/views/inputs.stamp
	$(call top_stage,view_$*,$(call eco_top_view_command,$*))
	@grep "^view:" $(@D)/view_$*.log

# netlist, parasitics, constraints, layout and the top's scan segments beside the views
# The top's own scan segments are those of release 1.0; the tile's chains come with the tile.
$(ECO_TOP)/views/handoff.txt: $(ECO_TOP)/views/rex_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO_TOP)/views/rex_top_$(corner).lib)
	cp $(ECO_TOP)/finish/rex_top.v $(ECO_TOP)/finish/rex_top.gds $(ECO_TOP)/finish/rex_top.def $(@D)/
	cp $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO_TOP)/finish/rex_top_$(corner).spef) $(@D)/
	cp $(TOP)/scan/scan_order.txt $(TOP)/scan/scan_chains.txt $(@D)/
	cp $(foreach mode,$(TOP_MODES),constraints/rex_top_$(mode).sdc) constraints/rex_top_common.tcl $(@D)/
	cd $(@D) && sha256sum rex_top.lef rex_top_*.lib rex_top.v rex_top.gds rex_top.def rex_top_*.spef \
		rex_top_*.sdc rex_top_common.tcl scan_order.txt scan_chains.txt > $(@F).new
	@mv $@.new $@
	@echo "eco-top-handoff: $$(wc -l < $@) files in $(@D)"

eco-top: $(ECO_TOP)/finish/rex_top.odb
eco-top-views: $(ECO_TOP)/views/rex_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO_TOP)/views/rex_top_$(corner).lib)
eco-top-handoff: $(ECO_TOP)/views/handoff.txt
eco-all: eco-tile-handoff eco-top-handoff

.PHONY: eco-top eco-top-views eco-top-handoff eco-all
.PRECIOUS: $(ECO_TOP)/%/inputs.stamp

# equivalence of the ECO'd tile's netlist to the patched RTL, with the patched synthesis's stages as hints
ECO_TILE_EQ := $(ECO_TILE)/equivalence

$(ECO_TILE_EQ)/synth/stages/hints.lec: $(ECO_TILE)/synth/rex_tile.v
	$(call synthesis_stages,$(ECO_SYNTH_COMMAND),$(ECO_TILE)/synth/rex_tile.v,$(ECO_TILE_EQ)/synth)

eco-equivalence-tile: $(ECO_TILE)/finish/rex_tile.odb $(ECO_TILE_EQ)/synth/stages/hints.lec
	@$(PIN) $(EQUIVALENCE) --top rex_tile --work $(ECO_TILE_EQ) --netlist $(ECO_TILE)/finish/rex_tile.v \
		--rtl $(ECO_TILE_RTL) --lib $(SLOW_LIBS) $(MACRO_LIBS) --clock clk ring_clk \
		--hints $(ECO_TILE_EQ)/synth/stages --threads $(THREADS) --budget $(EQ_BUDGET)

.PHONY: eco-equivalence-tile

# check that each SRAM of a tile database sees only its own wrapper's select register
SELECT_CHECK_DB ?= $(ECO_TILE)/finish/rex_tile.odb

eco-select-check:
	STAGE_INPUT=$(SELECT_CHECK_DB) $(PIN) laypnr -exit flow/tile/select_check.tcl 2>&1 | grep -E "select paths|Error"

.PHONY: eco-select-check
