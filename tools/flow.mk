# Synthesis, layout and equivalence commands

# SS libraries of the platform, as the synthesis script reads them
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,$(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(foreach group,SIMPLE AO OA,$(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
             $(ASAP7_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# wall time and peak memory of a stage
STAGE_TIME = /usr/bin/time -f '$(1): %e s, %M kB' -a -o $(LEVEL_BUILD)/logs/runtime.txt

# synthesis: netlist, cell counts and the stages that guide equivalence
SYNTH_RUN = $(STAGE_TIME) gatesyn tools/synth.tcl top=$(LEVEL) out=$(LEVEL_BUILD)/synth threads=$(THREADS) \
              sdc=$(SDC_$(LEVEL)) $(if $(MACRO_LIBS_$(LEVEL)),macro_libs="$(MACRO_LIBS_$(LEVEL))") $(RTL_$(LEVEL)) \
              2>&1 | tee $(LEVEL_BUILD)/logs/synth.log

# layout stage $(1): OpenROAD commands in flow/LEVEL/$(1).tcl
LAYOUT_RUN = LEVEL_BUILD=$(LEVEL_BUILD) $(STAGE_TIME) laypnr -exit -no_splash -threads $(THREADS) flow/$(LEVEL)/$(1).tcl \
               2>&1 | tee $(LEVEL_BUILD)/logs/$(1).log

# Prove the synthesized netlist equal to the RTL. The checker refuses
# linked paths and inputs in its own folder, so it runs in the real build
# folder with its inputs one level below. With several clocks the pulse
# guard is off, so glitches and crossings stay unchecked there.
EQ_DIR = $(realpath $(BUILD))/$(LEVEL)/eq
EQ_RUN = rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in && \
  gatesyn ref --top $(LEVEL) $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS_$(LEVEL))) \
    -o $(EQ_DIR)/in/reference.v $(RTL_$(LEVEL)) > $(LEVEL_BUILD)/logs/reference.log 2>&1 && \
  cp $(LEVEL_BUILD)/synth/$(LEVEL).v $(EQ_DIR)/in/netlist.v && \
  cp -r $(LEVEL_BUILD)/synth/stages $(EQ_DIR)/in/stages && \
  printf '%s\n' "input_paths:" \
    "  - ['in/reference.v', 'in/reference.v.boxes']" \
    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
    "verilog_design1_top: '$(LEVEL)'" \
    "verilog_design2_top: '$(LEVEL)'" \
    "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS) $(MACRO_LIBS_$(LEVEL))))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: [$(subst $(space),$(comma)$(space),$(strip $(CLOCKS_$(LEVEL))))]" \
    $(if $(word 2,$(CLOCKS_$(LEVEL))),"control_rule: off") \
    "constants: {scan_en: 0}" \
    "hints: ['in/stages']" \
    "budget_wall_s: 1800" \
    "report_json: 'report.json'" > $(EQ_DIR)/job.yaml && \
  (cd $(EQ_DIR) && eqcheck --config job.yaml) 2>&1 | tee $(LEVEL_BUILD)/logs/eq.log

# Prove a layout stage's netlist equal to the synthesized one, register by
# register. Scan inputs that are still open are tied low in the copy, since
# scan_en is held at 0. The scan outputs, tied low in synthesis and driven by
# the chains once they are stitched, become inner wires in both copies.
EQ_LAYOUT_DIR = $(realpath $(BUILD))/$(LEVEL)/eq_$(EQ_STAGE)
EQ_LAYOUT_RUN = rm -rf $(EQ_LAYOUT_DIR) && mkdir -p $(EQ_LAYOUT_DIR)/in && \
  cp $(LEVEL_BUILD)/synth/$(LEVEL).v $(EQ_LAYOUT_DIR)/in/synthesized.v && \
  perl -0777 -pe 's/(SDFHx\d_ASAP7_75t_L\s[^;]*?)\)\s*;/my $$cell = $$1; $$cell =~ m{\.SI\(} ? "$$cell);" : "$$cell,\n    .SI(1\x27b0));"/ge' \
    $(LEVEL_BUILD)/$(EQ_STAGE).v > $(EQ_LAYOUT_DIR)/in/layout.v && \
  perl -0777 -i -pe 's/\bscan_out\s*,\s*//; s/,\s*scan_out\s*\)/)/; s/\boutput\s+(\[\d+:0\])\s*scan_out\s*;/wire $$1 scan_out;/' \
    $(EQ_LAYOUT_DIR)/in/synthesized.v $(EQ_LAYOUT_DIR)/in/layout.v && \
  printf '%s\n' "input_paths: ['in/synthesized.v', 'in/layout.v']" \
    "verilog_design1_top: '$(LEVEL)'" \
    "verilog_design2_top: '$(LEVEL)'" \
    "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS) $(MACRO_LIBS_$(LEVEL))))]" \
    "clock: [$(subst $(space),$(comma)$(space),$(strip $(CLOCKS_$(LEVEL))))]" \
    $(if $(word 2,$(CLOCKS_$(LEVEL))),"control_rule: off") \
    "constants: {scan_en: 0}" \
    "budget_wall_s: 1800" \
    "report_json: 'report.json'" > $(EQ_LAYOUT_DIR)/job.yaml && \
  (cd $(EQ_LAYOUT_DIR) && eqcheck --config job.yaml) 2>&1 | tee $(LEVEL_BUILD)/logs/eq_$(EQ_STAGE).log

empty :=
space := $(empty) $(empty)
comma := ,

# tile views, one corner a session
VIEWS_RUN = for corner in SS TT FF; do \
              CORNER=$$corner LEVEL_BUILD=$(LEVEL_BUILD) laypnr -exit -no_splash -threads $(THREADS) flow/$(LEVEL)/views.tcl \
                2>&1 | tee $(LEVEL_BUILD)/logs/views_$$corner.log || exit 1; \
            done

# block views from the routed top, one corner a session
BLOCK_VIEWS_RUN = for corner in SS TT FF; do \
                    CORNER=$$corner LEVEL_BUILD=$(BUILD)/hoya_bfn /usr/bin/time -f "views $$corner: %e s, %M kB" \
                      -a -o $(BLOCK_VIEWS)/runtime.txt laypnr -exit -no_splash -threads $(THREADS) flow/hoya_bfn/views.tcl \
                      2>&1 | tee $(BLOCK_VIEWS)/views_$$corner.log || exit 1; \
                  done
