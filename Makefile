# WETZLAR-OTAS implementation flow
#
# Each stage keeps the SHA-256 of its inputs (files and settings) in BUILD_DIR/<stage>/inputs.sha256 and
# runs again only when that hash changes, so touching a file without changing it redoes nothing.

THREADS ?= 8
BUILD_DIR ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
ABC_DELAY_PS ?= 700
MODES := n30 n15 shift

OPENROAD := openroad -no_init -exit
YOSYS := yosys
SETTINGS := flow/settings.tcl
SDC := constraints/wetzlar_otas.sdc
REPORT := flow/report.tcl

export BUILD_DIR THREADS

.PHONY: all synth floorplan scan pdn gpl place cts grt route eco final gds signoff ci-flow check-floorplan clean-flow ci bench \
	cases picture

all: place

# run_stage(stage, input files, settings, command): run the command unless the inputs' hash is unchanged
define run_stage
	@mkdir -p $(BUILD_DIR)/$(1)
	@hash=$$( { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -d' ' -f1 ); \
	stamp=$(BUILD_DIR)/$(1)/inputs.sha256; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $$stamp; \
		echo "$(1): running, log in $(BUILD_DIR)/$(1)/$(1).log"; \
		start=$$(date +%s); \
		if ! ( $(4) ) > $(BUILD_DIR)/$(1)/$(1).log 2>&1; then \
			tail -n 30 $(BUILD_DIR)/$(1)/$(1).log; echo "$(1): FAILED"; exit 1; \
		fi; \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
		echo $$hash > $$stamp; \
	fi
endef

# side_by_side(jobs): run each line of standard input as a shell command, at most jobs at a time. xargs exits
# non-zero when any line fails, and every line still runs.
side_by_side = xargs -r -d '\n' -P $(1) -I{} sh -c {}

# session(log, command): one line for side_by_side, with its own log, whose end is printed if it fails
session = echo "( $(2) ) > $(1) 2>&1 || { tail -n 20 $(1); echo 'failed, log in $(1)'; exit 1; }"

# require(files): a report that a session did not write fails the stage
require = for file in $(1); do [ -s $$file ] || { echo "missing $$file"; exit 1; }; done

# Report sessions are single-threaded, so up to THREADS of them run at once. Views sessions take two threads.
VIEWS_JOBS = $(shell echo $$(( $(THREADS) > 3 ? $(THREADS) / 2 : 1 )))

# reports(stage): timing in every mode, one session each, and area and cell counts from the n30 one
report_files = $(BUILD_DIR)/$(1)/design.rpt $(foreach mode,$(MODES),$(BUILD_DIR)/$(1)/timing_$(mode).rpt)
reports = rm -f $(report_files) && \
	for mode in $(MODES); do \
		$(call session,$(BUILD_DIR)/$(1)/report_$$mode.log,REPORT_STAGE=$(1) REPORT_MODE=$$mode $(OPENROAD) $(REPORT)); \
	done | $(call side_by_side,$(THREADS)) && \
	$(call require,$(report_files))

synth:
	$(call run_stage,synth,$(RTL_FILES) flow/synth.tcl,$(RTL_FILES) $(ABC_DELAY_PS),\
		STAGE_DIR=$(BUILD_DIR)/synth ABC_DELAY_PS=$(ABC_DELAY_PS) RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl)

floorplan: synth
	$(call run_stage,floorplan,$(BUILD_DIR)/synth/synth.v $(SETTINGS) flow/floorplan.tcl $(SDC) $(REPORT),,\
		$(OPENROAD) flow/floorplan.tcl && $(call reports,floorplan))

scan: floorplan
	$(call run_stage,scan,$(BUILD_DIR)/floorplan/floorplan.odb $(SETTINGS) flow/scan_replace.tcl $(SDC) $(REPORT),,\
		$(OPENROAD) flow/scan_replace.tcl && $(call reports,scan))

pdn: scan
	$(call run_stage,pdn,$(BUILD_DIR)/scan/scan.odb $(SETTINGS) flow/power_grid.tcl $(SDC) $(REPORT),,\
		$(OPENROAD) flow/power_grid.tcl && $(call reports,pdn))

gpl: pdn
	$(call run_stage,gpl,$(BUILD_DIR)/pdn/pdn.odb $(SETTINGS) flow/global_place.tcl $(SDC) $(REPORT),,\
		$(OPENROAD) flow/global_place.tcl && $(call reports,gpl))

# local_density(stage, limit): the densest windows of the stage's placement, failing the stage above the limit
local_density = DENSITY_DB=$(BUILD_DIR)/$(1)/$(1).odb DENSITY_LIMIT=$(2) $(OPENROAD) scripts/local_density.tcl \
	> $(BUILD_DIR)/$(1)/local_density.rpt || { cat $(BUILD_DIR)/$(1)/local_density.rpt; false; }

# Local density limits: 75% of the free row area in any 10 um window after placement, 80% once the clock tree and
# repair have added their buffers. The ring pins' window of r4d read about 85% at global route, and the detailed
# router left its spacing and short markers there.
place: gpl
	$(call run_stage,place,$(BUILD_DIR)/gpl/gpl.odb $(SETTINGS) flow/detail_place.tcl $(SDC) $(REPORT) \
		scripts/local_density.tcl,,\
		$(OPENROAD) flow/detail_place.tcl && $(call reports,place) && $(call local_density,place,0.75))

# routed_report_lines(stage, spef): timing in every mode at both corners with extracted parasitics
routed_report_files = $(BUILD_DIR)/$(1)/design.rpt \
	$(foreach mode,$(MODES),$(BUILD_DIR)/$(1)/timing_$(mode).rpt $(BUILD_DIR)/$(1)/timing_$(mode)_FF.rpt)
routed_report_lines = for mode in $(MODES); do for corner in SS FF; do \
		$(call session,$(BUILD_DIR)/$(1)/report_$${mode}_$$corner.log,REPORT_STAGE=$(1) REPORT_MODE=$$mode \
		REPORT_CORNER=$$corner REPORT_SPEF=$(2) $(OPENROAD) $(REPORT)); done; done

# clock_report_lines(stage, spef): insertion, skew, clock slew and slack in each mode and corner, from the
# project's clock report; TT is there for the clock slew limit. The report is the session's standard output, and
# its errors go to the stage log.
clock_report_files = $(foreach mode,$(MODES),$(foreach corner,SS FF TT,$(BUILD_DIR)/$(1)/clock_$(mode)_$(corner).rpt))
clock_report_lines = for mode in $(MODES); do for corner in SS FF TT; do \
		report=$(BUILD_DIR)/$(1)/clock_$${mode}_$${corner}.rpt; \
		echo "CLOCK_DB=$(BUILD_DIR)/$(1)/$(1).odb CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(2) $(OPENROAD) \
		scripts/clock_report.tcl > $$report || { tail -n 20 $$report; echo 'failed: $$report'; exit 1; }"; done; done

cts: place
	$(call run_stage,cts,$(BUILD_DIR)/place/place.odb $(SETTINGS) flow/clock_tree.tcl flow/clock_mux.tcl scripts/clock_report.tcl $(SDC),,\
		$(OPENROAD) flow/clock_tree.tcl && rm -f $(call clock_report_files,cts) && \
		{ $(call clock_report_lines,cts,); } | $(call side_by_side,$(THREADS)) && \
		$(call require,$(call clock_report_files,cts)))

grt: cts
	$(call run_stage,grt,$(BUILD_DIR)/cts/cts.odb $(SETTINGS) flow/global_route.tcl flow/clock_mux.tcl $(SDC) $(REPORT) \
		scripts/local_density.tcl,,\
		$(OPENROAD) flow/global_route.tcl && $(call reports,grt) && $(call local_density,grt,0.80))

route: grt
	$(call run_stage,route,$(BUILD_DIR)/grt/grt.odb $(SETTINGS) flow/detail_route.tcl,,\
		$(OPENROAD) flow/detail_route.tcl)

# ECO on the routed database: threshold swaps for clock skew, then in rounds threshold swaps and sizing for setup and
# slew in each mode, and delay buffers at the hold endpoints that any mode lists. A round that inserts or sizes up
# anything routes the design again and leaves the file eco/rerouted, and the next round extracts the new wires and acts
# on what moved to within its trigger; there are at most three rounds. Each round's extraction is a session of its
# own, since extraction drops the wire patches from the database it holds.
# eco_session(round, step, mode, input)
eco_session = ECO_ROUND=$(1) ECO_STEP=$(2) ECO_MODE=$(3) ECO_INPUT=$(or $(4),$(BUILD_DIR)/eco/eco.odb) \
	$(OPENROAD) flow/eco.tcl
# eco_steps(round): the swaps in each mode, the hold endpoints in each mode, and the buffers
eco_steps = rm -f $(BUILD_DIR)/eco/rerouted $(BUILD_DIR)/eco/hold_*.pins && \
	$(call eco_session,$(1),swap,n30) && $(call eco_session,$(1),swap,n15) && \
	$(call eco_session,$(1),swap,shift) && $(call eco_session,$(1),hold,n30) && \
	$(call eco_session,$(1),hold,n15) && $(call eco_session,$(1),hold,shift) && \
	$(call eco_session,$(1),buffer,n30)
eco: route
	$(call run_stage,eco,$(BUILD_DIR)/route/route.odb $(SETTINGS) flow/eco.tcl $(SDC),,\
		rm -f $(BUILD_DIR)/eco/rerouted && \
		$(call eco_session,1,extract,n30,$(BUILD_DIR)/route/route.odb) && \
		$(call eco_session,1,skew,n30,$(BUILD_DIR)/route/route.odb) && \
		$(call eco_steps,1) && \
		for round in 2 3; do \
			if [ -f $(BUILD_DIR)/eco/rerouted ]; then \
				{ $(call eco_session,$$round,extract,n30) && $(call eco_steps,$$round); } || exit 1; fi; \
		done && \
		if [ -f $(BUILD_DIR)/eco/rerouted ]; then \
			echo "eco: round 3 routed again; its wires are judged by the final stage's reports"; fi)

FINAL_REPORTS = $(call routed_report_files,final) $(call clock_report_files,final)
final: eco
	$(call run_stage,final,$(BUILD_DIR)/eco/eco.odb $(SETTINGS) flow/finish.tcl $(SDC) $(REPORT) \
		scripts/clock_report.tcl,,\
		$(OPENROAD) flow/finish.tcl && rm -f $(FINAL_REPORTS) && \
		{ $(call routed_report_lines,final,$(BUILD_DIR)/final/final.spef); \
		$(call clock_report_lines,final,CLOCK_SPEF=$(BUILD_DIR)/final/final.spef); } | \
		$(call side_by_side,$(THREADS)) && \
		$(call require,$(FINAL_REPORTS)))

# GDS: cells, pins and supply grid from the final DEF, routed wires from the database, and the kit's cell layouts; the
# SRAMs have no layout and stay empty, as the kit ships them
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram7_128x64.lef \
	$(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram_256x128.lef
GDS_CELLS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: final
	$(call run_stage,gds,$(BUILD_DIR)/final/final.def $(BUILD_DIR)/final/final.odb scripts/dump_wires.py \
		scripts/stream_gds.py,$(GDS_LEFS) $(GDS_CELLS),\
		$(OPENROAD) -python scripts/dump_wires.py $(BUILD_DIR)/final/final.odb $(BUILD_DIR)/gds/wires.txt.gz && \
		klayout -b -r scripts/stream_gds.py -rd def_file=$(BUILD_DIR)/final/final.def \
		-rd wires=$(BUILD_DIR)/gds/wires.txt.gz \
		-rd out=$(BUILD_DIR)/gds/wetzlar_otas.gds -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd top=wetzlar_otas \
		-rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd black_boxes="fakeram7_128x64 fakeram_256x64 fakeram_256x128")

# Hand-off views from the routed database: abstract and netlists, parasitics, a standalone SDC of each mode at each
# corner, and timing models of both rate modes. Each session loads one corner and runs on two threads. The abstract
# runs beside the extraction, then each corner beside the others: its n30 SDC and model, then its n15 SDC and model,
# which takes the load tables of the outputs that no port clock reaches in n15 from the n30 model. The shift SDCs
# run beside them.
VIEWS_CORNERS := SS TT FF
VIEWS_MODELS := n30 n15
VIEWS_RUN = VIEWS_DB=$(BUILD_DIR)/final/final.odb VIEWS_DIR=$(BUILD_DIR)/views THREADS=2
VIEWS_FILES = $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(MODES),$(BUILD_DIR)/views/wetzlar_otas_$(mode)_$(corner).sdc) \
	$(foreach mode,$(VIEWS_MODELS),$(BUILD_DIR)/views/wetzlar_otas_$(mode)_$(corner).lib \
	$(BUILD_DIR)/views/wetzlar_otas_$(mode)_$(corner)_early.lib) \
	$(BUILD_DIR)/views/wetzlar_otas_$(corner).spef) $(BUILD_DIR)/views/wetzlar_otas.lef $(BUILD_DIR)/views/wetzlar_otas.v
views_sdc = VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SPEF=$(BUILD_DIR)/views/wetzlar_otas_$(2).spef \
	VIEWS_SDC=$(BUILD_DIR)/views/wetzlar_otas_$(1)_$(2).sdc $(VIEWS_RUN) $(OPENROAD) scripts/gen_views_sdc.tcl
views_model = VIEWS_STEP=model VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SHAPES=$(3) $(VIEWS_RUN) $(OPENROAD) \
	scripts/write_views.tcl
views_lines = for corner in $(VIEWS_CORNERS); do \
		$(call session,$(BUILD_DIR)/views/logs/models_$$corner.log,$(call views_sdc,n30,$$corner) && \
		$(call views_model,n30,$$corner,) && $(call views_sdc,n15,$$corner) && \
		$(call views_model,n15,$$corner,$(BUILD_DIR)/views/wetzlar_otas_n30_$$corner.lib)); \
		$(call session,$(BUILD_DIR)/views/logs/shift_$$corner.log,$(call views_sdc,shift,$$corner)); done
.PHONY: views
views: gds
	$(call run_stage,views,$(BUILD_DIR)/final/final.odb $(BUILD_DIR)/gds/wetzlar_otas.gds $(SETTINGS) $(SDC) \
		scripts/write_views.tcl scripts/gen_views_sdc.tcl,$(VIEWS_CORNERS) $(VIEWS_MODELS),\
		rm -f $(VIEWS_FILES) && mkdir -p $(BUILD_DIR)/views/logs && \
		cp $(BUILD_DIR)/gds/wetzlar_otas.gds $(BUILD_DIR)/views/ && \
		{ $(call session,$(BUILD_DIR)/views/logs/abstract.log,VIEWS_STEP=abstract $(VIEWS_RUN) $(OPENROAD) scripts/write_views.tcl); \
		$(call session,$(BUILD_DIR)/views/logs/parasitics.log,VIEWS_STEP=parasitics $(VIEWS_RUN) $(OPENROAD) scripts/write_views.tcl); } | \
		$(call side_by_side,2) && \
		{ $(views_lines); } | $(call side_by_side,$(VIEWS_JOBS)) && \
		$(call require,$(VIEWS_FILES)))

# The IR analysis's feed points, regenerated from the power grid and compared with the committed file
.PHONY: feed-points
feed-points: pdn
	FEED_DB=$(BUILD_DIR)/pdn/pdn.odb FEED_FILE=$(BUILD_DIR)/pdn/feed_points.toml $(OPENROAD) scripts/feed_points.tcl
	diff -u signoff/feed_points.toml $(BUILD_DIR)/pdn/feed_points.toml

# Sign-off: the layout from a clean checkout, then the sign-off command beside the project's own checks. The checks
# take four of THREADS (half of them below eight) and sign-off the rest; its output is printed when both are done.
# SIGNOFF_ARGS passes more options to the sign-off command, for example --release for a release run. The command
# refuses --release and --record together: the figures are recorded in a run of their own (make signoff-record).
SIGNOFF_ARGS ?=
CHECK_THREADS = $(shell echo $$(( $(THREADS) >= 8 ? 4 : ($(THREADS) + 1) / 2 )))
SIGNOFF_JOBS = $(shell echo $$(( $(THREADS) - $(CHECK_THREADS) > 0 ? $(THREADS) - $(CHECK_THREADS) : 1 )))
signoff: gds feed-points views
	@mkdir -p $(BUILD_DIR)/signoff; \
	signoff run signoff/wetzlar_otas.toml -D build=$(BUILD_DIR) --out $(BUILD_DIR)/signoff/full -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
		> $(BUILD_DIR)/signoff/full.log 2>&1 & \
	signoff_job=$$!; \
	status=0; \
	BUILD_DIR=$(BUILD_DIR) THREADS=$(CHECK_THREADS) bash scripts/project_checks.sh || status=1; \
	wait $$signoff_job || status=1; \
	cat $(BUILD_DIR)/signoff/full.log; \
	exit $$status

# The run's figures into runs/signoff.csv, in a sign-off run of its own on the finished layout
.PHONY: signoff-record
signoff-record:
	signoff run signoff/wetzlar_otas.toml -D build=$(BUILD_DIR) --out $(BUILD_DIR)/signoff/record -j $(THREADS) --record

# CI: the flow through global placement, then its constraint, macro and supply checks in each mode beside the
# floorplan check and that check's utilization test on two floorplan copies outside the tolerance
ci-flow: gpl
	@rm -f $(BUILD_DIR)/gpl/ci_check_*.status $(BUILD_DIR)/gpl/check_floorplan.log $(BUILD_DIR)/gpl/utilization.status; \
	for mode in $(MODES); do \
		( CHECK_MODE=$$mode $(OPENROAD) flow/ci_check.tcl > $(BUILD_DIR)/gpl/ci_check_$$mode.log 2>&1; \
		echo $$? > $(BUILD_DIR)/gpl/ci_check_$$mode.status ) & \
	done; \
	( bash tests/floorplan/utilization_checks.sh floorplan $(BUILD_DIR)/scan/scan.odb $(BUILD_DIR)/gpl/gpl.odb \
		$(BUILD_DIR)/gpl/utilization > $(BUILD_DIR)/gpl/utilization.log 2>&1; \
		echo $$? > $(BUILD_DIR)/gpl/utilization.status ) & \
	FLOORPLAN_DB=$(BUILD_DIR)/scan/scan.odb PLACED_DB=$(BUILD_DIR)/gpl/gpl.odb $(OPENROAD) scripts/check_floorplan.tcl \
		> $(BUILD_DIR)/gpl/check_floorplan.log 2>&1; \
	floorplan_status=$$?; \
	wait; \
	status=0; \
	for mode in $(MODES); do \
		if grep -E '\[(WARNING|ERROR) STA-[0-9]+\]' $(BUILD_DIR)/gpl/ci_check_$$mode.log; then \
			echo "ci-flow: the constraints warn in $$mode"; status=1; \
		fi; \
		grep '^ci_check' $(BUILD_DIR)/gpl/ci_check_$$mode.log; \
		if [ "$$(cat $(BUILD_DIR)/gpl/ci_check_$$mode.status 2>/dev/null)" != 0 ]; then \
			tail -n 20 $(BUILD_DIR)/gpl/ci_check_$$mode.log; status=1; \
		fi; \
	done; \
	cat $(BUILD_DIR)/gpl/check_floorplan.log; \
	[ $$floorplan_status -eq 0 ] || status=1; \
	cat $(BUILD_DIR)/gpl/utilization.log; \
	[ "$$(cat $(BUILD_DIR)/gpl/utilization.status 2>/dev/null)" = 0 ] || status=1; \
	exit $$status

check-floorplan: place
	@FLOORPLAN_DB=$(BUILD_DIR)/scan/scan.odb PLACED_DB=$(BUILD_DIR)/place/place.odb $(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(addprefix $(BUILD_DIR)/,synth floorplan scan pdn gpl place cts grt route eco final gds)

# The test command: cases, bench and mutants, the flow through global placement, early sign-off
ci:
	THREADS=$(THREADS) BUILD_DIR=$(BUILD_DIR) bash scripts/ci.sh

# The testbench on the RTL through signoff
bench:
	signoff run signoff/wetzlar_otas.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/bench -j $(THREADS)

# Generated donor cases against their generator
cases:
	python3 model/gen_cases.py --check

# The README's layout picture from the placed database
picture: place
	PICTURE_DB=$(BUILD_DIR)/place/place.odb PICTURE_FILE=runs/layout_placed.jpg QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) scripts/layout_picture.tcl
