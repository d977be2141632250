# ==============================================================================
# Makefile: implementation stages of muskrat_tf
# ==============================================================================

BUILD         ?= build
VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))

WORK     = $(BUILD)/orfs
STAMPS   = $(BUILD)/stamps
RESULTS  = $(WORK)/results/asap7/muskrat_tf/base
REPORTS  = $(WORK)/reports/asap7/muskrat_tf/base
VIEWS    = $(BUILD)/muskrat_tf

# The platform sets DONT_USE_CELLS after reading flow/config.mk, so the list is
# given on the command line. DFFHQx4 is barred because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow's Makefile runs one recipe for two targets (1_2_yosys.v and .sdc)
# and its stage goals in any order, so under make -j two synthesis runs
# shared one results folder and one read the other's half-written mem.json.
# Every call into it is therefore serial (-j 1).
ORFS     = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
           WORK_HOME=$(WORK) NUM_CORES=4 DONT_USE_CELLS='$(DONT_USE)'

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs or of an earlier stage's inputs
# changes, whatever the file dates say.
SYNTH_INPUTS     = flow/config.mk constraints/func.sdc $(VERILOG_FILES)
FLOORPLAN_INPUTS = flow/outline.mk flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_replace.tcl
PLACE_INPUTS     = flow/place.mk flow/scan_stitch.tcl flow/place_connect.tcl

digest = $(firstword $(shell (echo '$(1) $(DONT_USE)'; cat $(2)) | sha256sum))

# From the floorplan on, the inputs are Tcl, SDC and make files, whose
# comment lines change no result and are left out of the digest.
digest_code = $(firstword $(shell (echo '$(1) $(DONT_USE)'; grep -hv '^[[:space:]]*\#' $(2)) | sha256sum))

SYNTH_DIGEST     := $(call digest,$(SYNTH_INPUTS),$(SYNTH_INPUTS))
FLOORPLAN_DIGEST := $(call digest_code,$(SYNTH_DIGEST),$(FLOORPLAN_INPUTS))
PLACE_DIGEST     := $(call digest_code,$(FLOORPLAN_DIGEST),$(PLACE_INPUTS))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: all synth floorplan place clean

all: place

synth: $(STAMPS)/synth.$(SYNTH_DIGEST)

$(STAMPS)/synth.$(SYNTH_DIGEST):
	rm -f $(STAMPS)/*
	$(ORFS) clean_synth
	$(ORFS) synth
	mkdir -p $(STAMPS) $(VIEWS)
	cp $(RESULTS)/1_2_yosys.v $(VIEWS)/synth.v
	touch $@

floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_DIGEST)

$(STAMPS)/floorplan.$(FLOORPLAN_DIGEST): $(STAMPS)/synth.$(SYNTH_DIGEST)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/place.*
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(VIEWS)/floorplan.odb
	touch $@

place: $(STAMPS)/place.$(PLACE_DIGEST)

$(STAMPS)/place.$(PLACE_DIGEST): $(STAMPS)/floorplan.$(FLOORPLAN_DIGEST)
	rm -f $(STAMPS)/place.*
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $(VIEWS)/placed.odb
	touch $@

# ------------------------------------------------------------------------------
# Clock tree to final views
# ------------------------------------------------------------------------------

# The later stages read flow/backend.mk, which includes flow/config.mk, so
# that their settings leave the synthesis digest alone. A stage without
# inputs of its own takes the digest of the stage before it.
BACKEND  = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/backend.mk \
           WORK_HOME=$(WORK) NUM_CORES=8 DONT_USE_CELLS='$(DONT_USE)'

CTS_INPUTS   = flow/backend.mk flow/cts_prepare.tcl flow/cts_repair.tcl flow/port_registers.tcl flow/clock_sinks.tcl \
               flow/grt_layers.tcl flow/grt_repair.tcl flow/timing_summary.tcl flow/correlation.tcl flow/hold_cells.tcl
ECO_INPUTS   = flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/timing_summary.tcl flow/correlation.tcl \
               flow/hold_cells.tcl
HELD_INPUTS  = flow/eco_held_edit.tcl flow/eco_held_route.tcl flow/eco_splice.tcl flow/wire_steps.tcl \
               flow/eco_route.tcl flow/timing_summary.tcl scripts/eco_route_check.tcl flow/hold_cells.tcl \
               flow/eco_crop_route.tcl flow/eco_probe.tcl flow/eco_held_release.tcl scripts/eco_marker_classes.py
FINAL_INPUTS = flow/final_timing.tcl
VIEWS_INPUTS = flow/views.tcl constraints/shift.sdc

CTS_DIGEST   := $(call digest_code,$(PLACE_DIGEST),$(CTS_INPUTS))
# The first detailed route sets the rebuild's length, so it takes 14 of the
# 15 cores, with nothing beside it; the count is fixed, since the router's
# result depends on it.
ROUTE_CORES  = 14
# The router's thread count sets its result, so it counts in the digest
# of the routed database (ROUTE_CORES, above).
ROUTE_DIGEST := $(firstword $(shell echo '$(CTS_DIGEST) route cores $(ROUTE_CORES)' | sha256sum))
ECO_DIGEST   := $(call digest_code,$(ROUTE_DIGEST),$(ECO_INPUTS))
# The held round's margin (ps) and buffer limit (%) are its settings, so
# they count in its digest. Its own route moved the fast corner's worst
# hold from +5.6 ps estimated to +2.1 ps extracted (run r22), and flat
# timing at the chip can read hold inside the block a few picoseconds
# worse (Muskrat-TF chip integration notes, section 6), so the margin is
# 7 ps: after run r22's ECO round 21 endpoints were under 7 ps at FF (13
# under 5).
HELD_MARGIN  = 7
HELD_PERCENT = 0.5
HELD_DIGEST  := $(call digest_code,$(ECO_DIGEST) $(HELD_MARGIN) $(HELD_PERCENT) release fixed,$(HELD_INPUTS))
FINAL_DIGEST := $(call digest_code,$(HELD_DIGEST),$(FINAL_INPUTS))
VIEWS_DIGEST := $(call digest_code,$(FINAL_DIGEST),$(VIEWS_INPUTS))

.PHONY: cts grt route eco final views revision-views check-views revision-check-views clocks

cts: $(STAMPS)/cts.$(CTS_DIGEST)

$(STAMPS)/cts.$(CTS_DIGEST): $(STAMPS)/place.$(PLACE_DIGEST)
	rm -f $(STAMPS)/cts.* $(STAMPS)/grt.* $(STAMPS)/route.* $(STAMPS)/eco.* $(STAMPS)/final.* $(STAMPS)/views.*
	$(BACKEND) do-cts
	cp $(RESULTS)/4_cts.odb $(VIEWS)/cts.odb
	touch $@

grt: $(STAMPS)/grt.$(CTS_DIGEST)

$(STAMPS)/grt.$(CTS_DIGEST): $(STAMPS)/cts.$(CTS_DIGEST)
	rm -f $(STAMPS)/grt.* $(STAMPS)/route.* $(STAMPS)/eco.* $(STAMPS)/final.* $(STAMPS)/views.*
	$(BACKEND) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(VIEWS)/grt.odb
	touch $@

route: $(STAMPS)/route.$(ROUTE_DIGEST)

$(STAMPS)/route.$(ROUTE_DIGEST): $(STAMPS)/grt.$(CTS_DIGEST)
	rm -f $(STAMPS)/route.* $(STAMPS)/eco.* $(STAMPS)/final.* $(STAMPS)/views.*
	$(BACKEND) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(VIEWS)/routed.odb
	touch $@

# An incremental repair round on a routed database:
# $(call eco_round,STEM,START,SPEF,HOLD_MARGIN,BUFFER_PERCENT). The router's
# checker marks the nets of START read back (flow/eco_check.tcl, a session
# of its own, run beside the others). If SPEF is empty, START is extracted
# first in a session of its own (flow/eco_extract.tcl) into
# STEM_before.spef. flow/eco_repair.tcl then repairs on that extraction,
# waits for the checker's list, routes again only the changed, neighbouring
# and marked nets with every other wire kept, and writes STEM.odb and
# STEM.spef. The ORFS 'run' target does not pass OpenROAD's exit status,
# so each log's last line is checked.
define eco_round
	rm -f $(RESULTS)/$(1)_marker_nets.* $(LOGS)/$(1)_check.log $(LOGS)/$(1)_extract.log $(LOGS)/$(1).log
	( $(BACKEND) run RUN_SCRIPT=flow/eco_check.tcl RUN_LOG_NAME_STEM=$(1)_check \
	    ECO_ROUND_START=$(2) ECO_ROUND_STEM=$(1) > $(LOGS)/$(1)_check.out 2>&1; \
	  grep -q '^Marker check complete' $(LOGS)/$(1)_check.log || touch $(RESULTS)/$(1)_marker_nets.failed ) & check=$$!; \
	if [ -z "$(3)" ]; then \
	  $(BACKEND) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=$(1)_extract \
	    ECO_ROUND_START=$(2) ECO_ROUND_STEM=$(1) > /dev/null; \
	  grep -q '^Extraction complete' $(LOGS)/$(1)_extract.log || { wait $$check; exit 1; }; \
	fi; \
	$(BACKEND) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=$(1) \
	  ECO_ROUND_START=$(2) ECO_ROUND_SPEF=$(or $(3),$(1)_before.spef) ECO_ROUND_STEM=$(1) \
	  ECO_ROUND_HOLD_MARGIN=$(4) ECO_ROUND_BUFFER_PERCENT=$(5); \
	wait $$check
	grep -q '^Marker check complete' $(LOGS)/$(1)_check.log
	grep -q '^ECO complete' $(LOGS)/$(1).log
endef

# Hold repair on the routed database (flow/eco.tcl), one round: the
# routed and filled 5_3_fillcell.odb is extracted in a session of its own
# (extraction drops the router's patches in memory), then repaired on that
# extraction, and its signal wires are routed again with every clock wire
# kept. The result is written as 5_route.odb, which the final stage reads.
# The ORFS 'run' target does not pass OpenROAD's exit status, so each
# log's last line is checked.
eco: $(STAMPS)/eco.$(ECO_DIGEST)

$(STAMPS)/eco.$(ECO_DIGEST): $(STAMPS)/route.$(ROUTE_DIGEST)
	rm -f $(STAMPS)/eco.* $(STAMPS)/final.* $(STAMPS)/views.*
	rm -f $(RESULTS)/5_4_eco_before.spef
	$(BACKEND) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_ROUND_START=5_3_fillcell.odb ECO_ROUND_STEM=5_4_eco
	grep -q '^Extraction complete' $(LOGS)/5_4_eco_extract.log
	$(BACKEND) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	grep -q '^ECO complete' $(LOGS)/5_4_eco.log
	cp $(RESULTS)/5_route.odb $(VIEWS)/eco.odb
	touch $@

# A held-wire round: $(call held_round,STEM,START,SPEF,HOLD_MARGIN,BUFFER_PERCENT[,FREE_LAYERS]).
# With FREE_LAYERS, flow/eco_held_free.tcl also removes, after the repair,
# the wires on those layers that cross a new, moved or resized cell.
# The repair (flow/eco_held_edit.tcl) removes the wires of the changed nets
# only. A scratch session (flow/eco_held_route.tcl) holds every other net's
# wiring as fixed special wiring, which the router neither checks nor rips
# up, routes those nets and writes their wires as steps, and
# flow/eco_splice.tcl writes them into the repaired database as STEM.odb,
# fills and extracts it. scripts/eco_route_check.tcl reads START beside the
# repair for its checker markers, then the result: held wires unchanged, no
# new checker marker, no open net, no antenna violation, legal placement.
# The ROUND_ variables name the flow call and folders: the base's, or the
# ECO revision's in a make call with ROUND_REVISION=eco (eco-layout).
ifeq ($(ROUND_REVISION),eco)
ROUND_RUN      = $(ECO_BACKEND) run
ROUND_RESULTS  = $(ECO_RESULTS)
ROUND_LOGS     = $(ECO_LOGS)
ROUND_REPORTS  = $(ECO_REPORTS)
else
ROUND_RUN      = $(BACKEND) run
ROUND_RESULTS  = $(RESULTS)
ROUND_LOGS     = $(LOGS)
ROUND_REPORTS  = $(REPORTS)
endif
ROUND_CHECK    = $(ROUND_RUN) RUN_SCRIPT=scripts/eco_route_check.tcl CHECK_WINDOWS=4

define held_round
	rm -f $(ROUND_RESULTS)/$(1)_* $(ROUND_RESULTS)/$(1).* $(ROUND_REPORTS)/$(1)_* $(ROUND_LOGS)/$(1)_*
	( $(ROUND_CHECK) NUM_CORES=4 RUN_LOG_NAME_STEM=$(1)_start_check CHECK_DB=$(2) \
	    CHECK_STEM=$(1)_start > /dev/null 2>&1 ) & check=$$!; \
	$(ROUND_RUN) RUN_SCRIPT=flow/eco_held_edit.tcl RUN_LOG_NAME_STEM=$(1)_edit ECO_HELD_STEM=$(1) \
	  ECO_HELD_START=$(2) ECO_HELD_SPEF=$(3) ECO_HELD_MARGIN=$(4) ECO_HELD_BUFFER_PERCENT=$(5); \
	grep -q '^ECO held edit complete' $(ROUND_LOGS)/$(1)_edit.log || { wait $$check; exit 1; }; \
	$(if $(6),$(ROUND_RUN) RUN_SCRIPT=flow/eco_held_free.tcl RUN_LOG_NAME_STEM=$(1)_free ECO_HELD_STEM=$(1) \
	  ECO_HELD_START=$(2) ECO_HELD_FREE_LAYERS='$(6)'; \
	grep -q '^ECO held free complete' $(ROUND_LOGS)/$(1)_free.log || { wait $$check; exit 1; }; )\
	$(ROUND_RUN) RUN_SCRIPT=flow/eco_held_route.tcl RUN_LOG_NAME_STEM=$(1)_route ECO_HELD_STEM=$(1); \
	wait $$check; \
	grep -q '^Check: checker took' $(ROUND_LOGS)/$(1)_start_check.log
	grep -q '^ECO held route complete' $(ROUND_LOGS)/$(1)_route.log
	$(ROUND_RUN) RUN_SCRIPT=flow/eco_splice.tcl RUN_LOG_NAME_STEM=$(1)_splice ECO_HELD_STEM=$(1)
	grep -q '^ECO splice complete' $(ROUND_LOGS)/$(1)_splice.log
	$(ROUND_CHECK) RUN_LOG_NAME_STEM=$(1)_check CHECK_DB=$(1).odb CHECK_STEM=$(1) \
	  CHECK_REFERENCE=$(1)_edit.odb CHECK_BASELINE=$(1)_start_check_drc.rpt
	grep -q '^ECO ROUTE CHECK PASS' $(ROUND_LOGS)/$(1)_check.log
endef

# The round routes the signal wires again, so coupling to the kept clock
# wires moves a few arrivals; the held-wire round then repairs the
# endpoints left under HELD_MARGIN (in run r18, a fit SRAM write enable at
# -3.6 ps and an intake register at -1.0 ps, FF) and routes their nets
# alone by the release round, with the kept wires held as FIXED wiring. The
# held-wire route with special wiring left a Corner Spacing marker between a
# new and a held wire on M3 in run r25, which the release round frees and
# routes again. Its result replaces 5_route.odb for the final stage.
held: $(STAMPS)/held.$(HELD_DIGEST)

$(STAMPS)/held.$(HELD_DIGEST): RELEASE_HELD = fixed
$(STAMPS)/held.$(HELD_DIGEST): $(STAMPS)/eco.$(ECO_DIGEST)
	rm -f $(STAMPS)/held.* $(STAMPS)/final.* $(STAMPS)/views.*
	cp $(VIEWS)/eco.odb $(RESULTS)/5_4_round.odb
	$(call release_round,5_4_held,5_4_round.odb,5_4_eco.spef,$(HELD_MARGIN),$(HELD_PERCENT))
	cp $(RESULTS)/5_4_held.odb $(RESULTS)/5_route.odb
	touch $@

# A held-wire round with release: $(call release_round,STEM,START,SPEF,HOLD_MARGIN,BUFFER_PERCENT).
# The repair is flow/eco_held_edit.tcl's, as in held_round, while the
# router's checker reads START in the background (release_check_start).
# release_passes then routes STEM_edit.odb's unwired nets in a cropped
# scratch copy (flow/eco_crop_route.tcl). If the router leaves markers, the
# held nets that they name are freed (flow/eco_held_release.tcl) and the
# next pass routes them too. If not, the router's checker reads the windows
# that the new wires cross (flow/eco_probe.tcl), since the router does not
# see Corner Spacing against held wiring, and the held nets named in its new
# markers are freed in the same way. A pass that both leave clean is
# spliced in (flow/eco_splice.tcl, which fills and extracts) and the
# round's check reads the whole database; the held nets named in its new
# markers are freed in turn. The round ends at the first check that passes, and fails
# after RELEASE_PASSES passes, on a step that fails, or on markers that
# name no held net. The ROUND_ variables (held_round, above) name the flow
# call and folders.
#
# A probe or check whose only new markers name one net each, of the kinds
# that the router's checker reports in hundreds on every database that
# this router has routed in full (scripts/eco_marker_classes.py), lets the
# round go on to its splice, or ends it as passed: the base's final
# database of run r23 carries 619 such markers and passes the sign-off
# command's routing and drc checks, and so did run r24's trial with its 9
# new ones. Markers between nets or against a cell still fail the round,
# and the sign-off command judges its result in full. The held-wire round
# (held_round) keeps the check's own verdict.
RELEASE_PASSES ?= 5
# How the crop holds the nets that keep their wires (flow/eco_crop_route.tcl):
# special wiring, or regular wiring of type FIXED. A round with FIXED
# wiring holds them as special wiring in its even passes: the router gives
# the same route for the same picture, and in run r24 two passes with FIXED
# wiring rebuilt the same same-net fault on two nets, while a pass with
# special wiring routed one of them clean.
RELEASE_HELD   ?= special

define release_check_start
( $(ROUND_CHECK) NUM_CORES=4 RUN_LOG_NAME_STEM=$(1)_start_check CHECK_DB=$(2) \
	    CHECK_STEM=$(1)_start > /dev/null 2>&1 ) & check=$$!; begun=$$(date +%s);
endef

define release_passes
	verdict=1; waited=0; \
	for pass in $$(seq 1 $(RELEASE_PASSES)); do \
	  held=$(RELEASE_HELD); \
	  if [ $(RELEASE_HELD) = fixed ] && [ $$((pass % 2)) = 0 ]; then held=special; fi; \
	  echo "release round $(1): pass $$pass at $$(( ($$(date +%s) - begun) / 60 )) min, held nets as $$held wiring"; \
	  $(ROUND_RUN) RUN_SCRIPT=flow/eco_crop_route.tcl RUN_LOG_NAME_STEM=$(1)_route_$$pass \
	    ECO_HELD_STEM=$(1) ECO_CROP_PASS=$$pass ECO_CROP_HELD=$$held; \
	  grep -q '^ECO crop route complete' $(ROUND_LOGS)/$(1)_route_$$pass.log || break; \
	  if ! grep -q '^ECO crop: 0 router markers' $(ROUND_LOGS)/$(1)_route_$$pass.log; then \
	    cp $(ROUND_REPORTS)/$(1)_drc.rpt $(ROUND_REPORTS)/$(1)_drc_$$pass.rpt; \
	    $(ROUND_RUN) RUN_SCRIPT=flow/eco_held_release.tcl RUN_LOG_NAME_STEM=$(1)_release_$$pass \
	      ECO_HELD_STEM=$(1) ECO_RELEASE_FROM=$(ROUND_REPORTS)/$(1)_drc_$$pass.rpt; \
	    grep -q '^ECO held release complete' $(ROUND_LOGS)/$(1)_release_$$pass.log || break; \
	    continue; \
	  fi; \
	  if [ $$waited = 0 ]; then wait $$check; waited=1; fi; \
	  grep -q '^Check: checker took' $(ROUND_LOGS)/$(1)_start_check.log || break; \
	  $(ROUND_RUN) RUN_SCRIPT=flow/eco_probe.tcl RUN_LOG_NAME_STEM=$(1)_probe_$$pass ECO_HELD_STEM=$(1); \
	  grep -q '^ECO probe complete' $(ROUND_LOGS)/$(1)_probe_$$pass.log || break; \
	  if ! grep -q '^ECO probe: 0 new markers' $(ROUND_LOGS)/$(1)_probe_$$pass.log && \
	     ! $(PYTHON_EXE) scripts/eco_marker_classes.py $(ROUND_LOGS)/$(1)_probe_$$pass.log; then \
	    $(ROUND_RUN) RUN_SCRIPT=flow/eco_held_release.tcl RUN_LOG_NAME_STEM=$(1)_release_$$pass \
	      ECO_HELD_STEM=$(1) ECO_RELEASE_FROM=$(ROUND_LOGS)/$(1)_probe_$$pass.log; \
	    grep -q '^ECO held release complete' $(ROUND_LOGS)/$(1)_release_$$pass.log || break; \
	    continue; \
	  fi; \
	  $(ROUND_RUN) RUN_SCRIPT=flow/eco_splice.tcl RUN_LOG_NAME_STEM=$(1)_splice_$$pass ECO_HELD_STEM=$(1); \
	  grep -q '^ECO splice complete' $(ROUND_LOGS)/$(1)_splice_$$pass.log || break; \
	  $(ROUND_CHECK) RUN_LOG_NAME_STEM=$(1)_check_$$pass CHECK_DB=$(1).odb CHECK_STEM=$(1) \
	    CHECK_REFERENCE=$(1)_edit.odb CHECK_BASELINE=$(1)_start_check_drc.rpt; \
	  if grep -q '^ECO ROUTE CHECK PASS' $(ROUND_LOGS)/$(1)_check_$$pass.log; then verdict=0; break; fi; \
	  if $(PYTHON_EXE) scripts/eco_marker_classes.py $(ROUND_LOGS)/$(1)_check_$$pass.log; then verdict=0; break; fi; \
	  grep -q '^Check: new marker' $(ROUND_LOGS)/$(1)_check_$$pass.log || break; \
	  $(ROUND_RUN) RUN_SCRIPT=flow/eco_held_release.tcl RUN_LOG_NAME_STEM=$(1)_release_$$pass \
	    ECO_HELD_STEM=$(1) ECO_RELEASE_FROM=$(ROUND_LOGS)/$(1)_check_$$pass.log; \
	  grep -q '^ECO held release complete' $(ROUND_LOGS)/$(1)_release_$$pass.log || break; \
	done; \
	if [ $$waited = 0 ]; then wait $$check; fi; \
	echo "release round $(1): $$([ $$verdict = 0 ] && echo passed || echo failed) after pass $$pass,\
	 $$(( ($$(date +%s) - begun) / 60 )) min"; \
	exit $$verdict
endef

define release_round
	rm -f $(ROUND_RESULTS)/$(1)_* $(ROUND_RESULTS)/$(1).* $(ROUND_REPORTS)/$(1)_* $(ROUND_LOGS)/$(1)_*
	$(call release_check_start,$(1),$(2)) \
	$(ROUND_RUN) RUN_SCRIPT=flow/eco_held_edit.tcl RUN_LOG_NAME_STEM=$(1)_edit ECO_HELD_STEM=$(1) \
	  ECO_HELD_START=$(2) ECO_HELD_SPEF=$(3) ECO_HELD_MARGIN=$(4) ECO_HELD_BUFFER_PERCENT=$(5); \
	grep -q '^ECO held edit complete' $(ROUND_LOGS)/$(1)_edit.log || { wait $$check; exit 1; }; \
	$(call release_passes,$(1))
endef

# Trials of the incremental round; no later stage reads their results.
# eco-repair-trial-route runs it on the detailed route's database, at the
# first ECO round's margin (8 ps) and buffer limit (2%), in place of the
# two rounds that route every signal wire again (run r17: 49 minutes for
# the router's first iteration, 7,869 violations after it).
# eco-repair-trial runs it on the final database at a 15 ps margin with at
# most 0.5% of the instances added as buffers.
.PHONY: eco-repair-trial eco-repair-trial-route eco-repair-trial-held eco-repair-trial-held-free eco-repair-trial-route-held \
        eco-repair-trial-release eco-repair-trial-fixed

# The held-wire round on the final routed database, for a round of a few
# hundred buffers. At 15 ps the database has 4,451 endpoints under the
# margin and the repair stopped with RSZ-0060 at the 0.5% limit, after 423
# buffers (run r19), so the held trials take 8 ps and at most 1% unless
# HELD_TRIAL_MARGIN and HELD_TRIAL_PERCENT say otherwise.
HELD_TRIAL_MARGIN  ?= 8
HELD_TRIAL_PERCENT ?= 1

eco-repair-trial-held: $(STAMPS)/held.$(HELD_DIGEST)
	$(call held_round,5_5_held,5_route.odb,5_4_held.spef,$(HELD_TRIAL_MARGIN),$(HELD_TRIAL_PERCENT))

# The same round with the wires on M1 and M2 over the new buffers freed
# as well, which otherwise keep the router from their pins
eco-repair-trial-held-free: $(STAMPS)/held.$(HELD_DIGEST)
	$(call held_round,5_5_free,5_route.odb,5_4_held.spef,$(HELD_TRIAL_MARGIN),$(HELD_TRIAL_PERCENT),M1 M2)

# The held-wire round on the detailed route's database, in place of the
# ECO stage's round that routes every signal wire again, at that round's
# margin of 9 ps
eco-repair-trial-route-held: $(STAMPS)/eco.$(ECO_DIGEST)
	$(call held_round,5_5_route_held,5_3_fillcell.odb,5_4_eco_before.spef,9,3)

# The release round on the final routed database, at the held trials'
# margin and limit
eco-repair-trial-release: $(STAMPS)/held.$(HELD_DIGEST)
	$(call release_round,5_5_release,5_route.odb,5_4_held.spef,$(HELD_TRIAL_MARGIN),$(HELD_TRIAL_PERCENT))

# The same round with the held nets kept as regular wiring of type FIXED
# in the crop, where the router reads their patches and checks new wires
# against them as against any fixed shape (flow/eco_crop_route.tcl)
eco-repair-trial-fixed: RELEASE_HELD = fixed
eco-repair-trial-fixed: $(STAMPS)/held.$(HELD_DIGEST)
	$(call release_round,5_5_fixed,5_route.odb,5_4_held.spef,$(HELD_TRIAL_MARGIN),$(HELD_TRIAL_PERCENT))

# The release trial's result through the stock final report and GDS steps,
# in a flow variant of its own, then the sign-off command's drc and slack
# checks on it (signoff/muskrat_tf.toml's stage and layout variables)
TRIAL_WORK    = $(BUILD)/trial_release/orfs
TRIAL_RESULTS = $(TRIAL_WORK)/results/asap7/muskrat_tf/trial
TRIAL_BACKEND = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/backend.mk \
                WORK_HOME=$(TRIAL_WORK) FLOW_VARIANT=trial NUM_CORES=8 DONT_USE_CELLS='$(DONT_USE)'

# TRIAL_STEM names the round's result: 5_5_release, or 5_5_fixed for
# eco-repair-trial-fixed-signoff
TRIAL_STEM   ?= 5_5_release

.PHONY: eco-repair-trial-release-signoff eco-repair-trial-fixed-signoff
eco-repair-trial-fixed-signoff:
	$(MAKE) --no-print-directory eco-repair-trial-release-signoff TRIAL_STEM=5_5_fixed

eco-repair-trial-release-signoff:
	rm -rf $(TRIAL_RESULTS) && mkdir -p $(TRIAL_RESULTS)
	cp $(RESULTS)/$(TRIAL_STEM).odb $(TRIAL_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_final.sdc $(TRIAL_RESULTS)/6_1_fill.sdc
	$(TRIAL_BACKEND) do-6_report do-gds
	cp $(TRIAL_RESULTS)/6_final.odb $(VIEWS)/trial_release.odb
	cp $(TRIAL_RESULTS)/6_final.gds $(VIEWS)/trial_release.gds
	signoff run $(CONFIG) --only drc,slack -j 4 -D stage=trial_release -D layout=trial_release \
	  --out $(BUILD)/signoff/trial_release

eco-repair-trial-route: $(STAMPS)/route.$(ROUTE_DIGEST)
	$(call eco_round,5_5_eco_route,5_3_fillcell.odb,,8,2)

eco-repair-trial: $(STAMPS)/held.$(HELD_DIGEST)
	$(call eco_round,5_5_eco_repair,5_route.odb,5_4_held.spef,15,0.5)

final: $(STAMPS)/final.$(FINAL_DIGEST)

$(STAMPS)/final.$(FINAL_DIGEST): $(STAMPS)/held.$(HELD_DIGEST)
	rm -f $(STAMPS)/final.* $(STAMPS)/views.*
	$(BACKEND) do-finish
	$(BACKEND) do-gds
	cp $(RESULTS)/6_final.odb $(VIEWS)/final.odb
	cp $(RESULTS)/6_final.gds $(VIEWS)/final.gds
	cp $(RESULTS)/6_final.v   $(VIEWS)/final.v
	cp $(RESULTS)/6_final.def $(VIEWS)/final.def
	touch $@

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# $(call write_views,REVISION,DATABASE,FOLDER) writes the views of a final
# database to FOLDER. The GDS and netlist are copied from beside the
# database, under the same stem. One session a corner, the slow one first,
# then one for the shift mode's constraints. A session counts as done only
# when its log ends with the completion line.
VIEW_SESSIONS = slow:func typical:func fast:func slow:shift
LOGS          = $(WORK)/logs/asap7/muskrat_tf/base

define write_views
	rm -rf $(3)
	for session in $(VIEW_SESSIONS); do \
	  corner=$${session%:*}; mode=$${session#*:}; \
	  $(BACKEND) NUM_CORES=2 run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_$(1)_$${corner}_$${mode} \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEWS_DIR=$(abspath $(3)) DATABASE=$(abspath $(2)) \
	    SHIFT_SDC_FILE=constraints/shift.sdc; \
	  grep -q '^Views complete' $(LOGS)/7_views_$(1)_$${corner}_$${mode}.log || exit 1; \
	done
	cp $(basename $(2)).gds $(3)/muskrat_tf.gds
	cp $(basename $(2)).v   $(3)/muskrat_tf.v
endef

# make views and make check-views cover both revisions; the ECO revision's
# targets stand with its layout below.
.PHONY: base-views base-check-views eco-views eco-check-views

views: base-views eco-views

check-views: base-check-views eco-check-views

base-views: $(STAMPS)/views.$(VIEWS_DIGEST)

$(STAMPS)/views.$(VIEWS_DIGEST): $(STAMPS)/final.$(FINAL_DIGEST)
	rm -f $(STAMPS)/views.*
	$(call write_views,base,$(VIEWS)/final.odb,$(VIEWS)/views)
	touch $@

# Views of another revision, such as an ECO, without stamps:
#   make revision-views REVISION=name REVISION_DB=path/6_final.odb
REVISION_VIEWS = $(BUILD)/$(REVISION)/views

revision-views:
	test -n "$(REVISION)" -a -f "$(REVISION_DB)"
	$(call write_views,$(REVISION),$(REVISION_DB),$(REVISION_VIEWS))

# $(call check_views,REVISION,DATABASE,FOLDER) reads the views back against
# the database, then damaged copies, each of which must fail: one without a
# LEF pin, one without a Liberty arc, one without the shift mode's SDC and
# one whose fast view holds the slow corner's delays. A copy links the views
# it leaves as they are.
CHECK_VIEWS = $(BACKEND) NUM_CORES=2 run RUN_SCRIPT=scripts/check_views.tcl

define check_views
	$(CHECK_VIEWS) RUN_LOG_NAME_STEM=7_check_views_$(1) DATABASE=$(abspath $(2)) VIEWS_DIR=$(abspath $(3))
	grep -q '^VIEWS CHECK PASS' $(LOGS)/7_check_views_$(1).log
	for damage in pin arc missing corner; do \
	  rm -rf $(3)_$$damage; mkdir $(3)_$$damage; \
	  ln -s $(abspath $(3))/* $(3)_$$damage; \
	done
	rm $(3)_pin/muskrat_tf.lef
	sed '/^  PIN hit_tready$$/,/^  END hit_tready$$/d' $(3)/muskrat_tf.lef > $(3)_pin/muskrat_tf.lef
	rm $(3)_arc/muskrat_tf_slow.lib
	awk '/pin\("hit_tready"\)/ { port = 1 } \
	     port && !done && /timing\(\)/ { skip = 1 } \
	     skip { depth += gsub(/[{]/, "{") - gsub(/[}]/, "}"); if (!depth) { skip = 0; done = 1 }; next } \
	     { print }' $(3)/muskrat_tf_slow.lib > $(3)_arc/muskrat_tf_slow.lib
	rm $(3)_missing/muskrat_tf_shift.sdc
	rm $(3)_corner/muskrat_tf_fast.lib
	sed 's/^library (muskrat_tf_slow)/library (muskrat_tf_fast)/' $(3)/muskrat_tf_slow.lib > $(3)_corner/muskrat_tf_fast.lib
	for damage in pin:'lef: port hit_tready missing' arc:'slow.lib: output hit_tready has no' \
	              missing:'shift.sdc missing' corner:'fast.lib: clock-to-output'; do \
	  log=$(LOGS)/7_check_views_$(1)_$${damage%%:*}.log; \
	  $(CHECK_VIEWS) RUN_LOG_NAME_STEM=7_check_views_$(1)_$${damage%%:*} DATABASE=$(abspath $(2)) \
	    VIEWS_DIR=$(abspath $(3))_$${damage%%:*} > /dev/null 2>&1; \
	  grep '^FAIL' $$log | head -5; \
	  if ! grep -q '^VIEWS CHECK FAIL' $$log || ! grep -q "^FAIL: .*$${damage#*:}" $$log; then \
	    echo "check_views did not fail on views with a damaged $${damage%%:*}"; exit 1; \
	  fi; \
	done
endef

base-check-views: $(STAMPS)/views.$(VIEWS_DIGEST)
	$(call check_views,base,$(VIEWS)/final.odb,$(VIEWS)/views)

revision-check-views:
	test -n "$(REVISION)" -a -f "$(REVISION_DB)"
	$(call check_views,$(REVISION),$(REVISION_DB),$(REVISION_VIEWS))

# Port timing figures of the integration notes, read from each revision's
# Liberty views; a copy whose fast view lacks trk_in_tvalid must fail.
.PHONY: view-figures
view-figures: $(STAMPS)/views.$(VIEWS_DIGEST)
	$(PYTHON_EXE) scripts/view_figures.py $(VIEWS)/views
	if [ -d $(ECO_VIEWS)/views ]; then $(PYTHON_EXE) scripts/view_figures.py $(ECO_VIEWS)/views; \
	else echo "view-figures: no ECO revision views (make eco-views)"; exit 1; fi
	rm -rf $(BUILD)/view_figures_bad && mkdir -p $(BUILD)/view_figures_bad
	ln -s $(abspath $(VIEWS))/views/*.lib $(BUILD)/view_figures_bad/
	rm $(BUILD)/view_figures_bad/muskrat_tf_fast.lib
	sed 's/pin("trk_in_tvalid")/pin("trk_in_tvalid_cut")/' $(VIEWS)/views/muskrat_tf_fast.lib \
	  > $(BUILD)/view_figures_bad/muskrat_tf_fast.lib
	if $(PYTHON_EXE) scripts/view_figures.py $(BUILD)/view_figures_bad; then \
	  echo "view_figures passed a fast view without trk_in_tvalid"; exit 1; fi

# Clock insertion and skew of the final layout, against the port bound, and
# sinks on trunk nets. The second run moves one register onto a trunk net
# and must fail. The ORFS 'run' target does not pass the exit status, so the
# verdicts are read from the logs.
clocks: $(STAMPS)/final.$(FINAL_DIGEST)
	rm -f $(LOGS)/7_clock_skew.log $(LOGS)/7_clock_skew_bad.log
	-$(BACKEND) run RUN_SCRIPT=scripts/clock_skew.tcl RUN_LOG_NAME_STEM=7_clock_skew \
	  DATABASE=$(abspath $(VIEWS))/final.odb
	-$(BACKEND) run RUN_SCRIPT=scripts/clock_skew.tcl RUN_LOG_NAME_STEM=7_clock_skew_bad \
	  DATABASE=$(abspath $(VIEWS))/final.odb BREAK=trunk > /dev/null 2>&1
	grep -q "^trunk sink:" $(LOGS)/7_clock_skew_bad.log
	grep -q "^CLOCK REPORT FAIL" $(LOGS)/7_clock_skew_bad.log
	grep -q "^CLOCK REPORT PASS" $(LOGS)/7_clock_skew.log

# Clock skew by branch and hold buffers by class, on the database after the
# tree unless DATABASE names another. The second run bypasses one hold
# buffer and must fail. The report is serial STA queries, so it takes two
# threads only.
HOLD_DB = $(if $(filter command line environment,$(origin DATABASE)),$(DATABASE),$(VIEWS)/cts.odb)

.PHONY: hold-classes

hold-classes:
	rm -f $(LOGS)/4_hold_classes.log $(LOGS)/4_hold_classes_bad.log
	-$(BACKEND) run NUM_CORES=2 RUN_SCRIPT=scripts/hold_classes.tcl RUN_LOG_NAME_STEM=4_hold_classes \
	  DATABASE=$(abspath $(HOLD_DB))
	-$(BACKEND) run NUM_CORES=2 RUN_SCRIPT=scripts/hold_classes.tcl RUN_LOG_NAME_STEM=4_hold_classes_bad \
	  DATABASE=$(abspath $(HOLD_DB)) BREAK=bypass > /dev/null 2>&1
	grep -q "^unclassified buffer:" $(LOGS)/4_hold_classes_bad.log
	grep -q "^HOLD CLASSES FAIL" $(LOGS)/4_hold_classes_bad.log
	grep -q "^HOLD CLASSES PASS" $(LOGS)/4_hold_classes.log

# Hold slack of the routed database on placement estimates and extracted,
# split into clock and data parts (scripts/hold_estimates.tcl). Serial STA
# queries, so two threads.
HOLD_ESTIMATES_DB    ?= 5_3_fillcell.odb
HOLD_ESTIMATES_SPEF  ?= 5_4_eco_before.spef
HOLD_ESTIMATES_SDC   ?= 5_route.sdc
HOLD_ESTIMATES_LIMIT ?= 15
# Absolute path of a clock-only extraction (make clock-route-trial), read
# into the global-route estimates as a third kind; empty leaves it out
HOLD_ESTIMATES_CLOCK_SPEF ?=

.PHONY: hold-estimates clock-route-trial

hold-estimates:
	rm -f $(LOGS)/5_hold_estimates.log
	-$(BACKEND) run NUM_CORES=2 RUN_SCRIPT=scripts/hold_estimates.tcl RUN_LOG_NAME_STEM=5_hold_estimates \
	  HOLD_ESTIMATES_DB=$(HOLD_ESTIMATES_DB) HOLD_ESTIMATES_SPEF=$(HOLD_ESTIMATES_SPEF) \
	  HOLD_ESTIMATES_SDC=$(HOLD_ESTIMATES_SDC) \
	  HOLD_ESTIMATES_LIMIT=$(HOLD_ESTIMATES_LIMIT) HOLD_ESTIMATES_CLOCK_SPEF=$(HOLD_ESTIMATES_CLOCK_SPEF)
	grep -q "^Hold estimates complete" $(LOGS)/5_hold_estimates.log

# Trial: the clock nets of a copy of the global-routed database routed in
# detail alone and extracted (flow/clock_route.tcl), in a folder of its
# own, at the route's thread count; no stage reads the result. Then
#   make hold-estimates HOLD_ESTIMATES_CLOCK_SPEF=$(abspath $(CLOCK_TRIAL_RESULTS))/5_1_clock.spef
CLOCK_TRIAL_WORK    = $(BUILD)/trial_clock/orfs
CLOCK_TRIAL_RESULTS = $(CLOCK_TRIAL_WORK)/results/asap7/muskrat_tf/base

clock-route-trial: $(STAMPS)/grt.$(CTS_DIGEST)
	rm -rf $(CLOCK_TRIAL_WORK) && mkdir -p $(CLOCK_TRIAL_RESULTS)
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(CLOCK_TRIAL_RESULTS)/
	$(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/backend.mk \
	  WORK_HOME=$(CLOCK_TRIAL_WORK) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	  run RUN_SCRIPT=flow/clock_route.tcl RUN_LOG_NAME_STEM=5_1_clock
	grep -q '^Clock route complete' $(CLOCK_TRIAL_WORK)/logs/asap7/muskrat_tf/base/5_1_clock.log

# Picture of a placed or routed database: macros, cells by unit and pins
PYTHON_EXE ?= python3
DATABASE   ?= $(VIEWS)/routed.odb
OUT        ?= $(BUILD)/muskrat_tf.png

.PHONY: picture

picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(DATABASE) $(OUT)

clean:
	rm -rf $(WORK) $(STAMPS) $(VIEWS)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CONFIG   = signoff/muskrat_tf.toml
OPENROAD = openroad -exit -no_init -threads 4

.PHONY: bench mutants early check-floorplan vt-share four-state scan-shift scan-shift-full ci signoff

# Testbench on the RTL, then mutants and coverage, each in its own folder
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants,coverage -j 4 --out $(BUILD)/signoff/mutants

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(VIEWS)/placed.odb --out $(BUILD)/signoff/early

# Floorplan and scan targets, then the same check on a damaged copy, which
# must fail
check-floorplan: place
	DATABASE=$(VIEWS)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl
	for damage in orientation pin chain hierarchy supply macro portbuffer; do \
	    if DATABASE=$(VIEWS)/placed.odb BREAK=$$damage $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(BUILD)/check_floorplan_$$damage.log 2>&1; then \
	        echo "check_floorplan passed a database with a damaged $$damage"; exit 1; \
	    fi; \
	    grep -q "FLOORPLAN CHECK FAIL" $(BUILD)/check_floorplan_$$damage.log; \
	done

# SLVT share and scan shift read the placed database in CI, and the final
# one in the sign-off target.
CHECK_DB ?= $(VIEWS)/placed.odb
CHECK_TAG ?=

# The second run holds the same cells to a limit of 10%, and must fail.
vt-share: place
	DATABASE=$(CHECK_DB) $(OPENROAD) scripts/vt_share.tcl
	if DATABASE=$(CHECK_DB) LIMIT_PCT=10 $(OPENROAD) scripts/vt_share.tcl > $(BUILD)/vt_share_bad$(CHECK_TAG).log 2>&1; then \
	    echo "vt_share passed a limit of 10%"; exit 1; \
	fi
	grep -q "VT SHARE FAIL" $(BUILD)/vt_share_bad$(CHECK_TAG).log

# No control output unknown after either reset, in Icarus, and the same run
# failing with one reset removed
four-state:
	tests/four_state/run --work $(BUILD)/four_state
	if tests/four_state/run --drop-reset --work $(BUILD)/four_state_bad > $(BUILD)/four_state_bad.log 2>&1; then \
	    echo "four_state passed with a reset removed"; exit 1; \
	fi

# A pattern through every scan chain of the netlist, and a cut chain
# that must fail
scan-shift: place
	tests/scan_shift/run $(CHECK_DB) --work $(BUILD)/scan_shift
	if tests/scan_shift/run $(CHECK_DB) --cut 7 --work $(BUILD)/scan_shift_bad > $(BUILD)/scan_shift_bad.log 2>&1; then \
	    echo "scan_shift passed with chain 7 cut"; exit 1; \
	fi
	grep -q '^SCAN-SHIFT FAIL: 1 of 17 chains' $(BUILD)/scan_shift_bad.log

# The same on every cell of the netlist, which takes minutes and so runs in
# the sign-off target only
scan-shift-full: place
	tests/scan_shift/run $(CHECK_DB) --full --work $(BUILD)/scan_shift_full$(CHECK_TAG)
	if tests/scan_shift/run $(CHECK_DB) --full --cut 7 --work $(BUILD)/scan_shift_full_bad$(CHECK_TAG) \
	    > $(BUILD)/scan_shift_full_bad$(CHECK_TAG).log 2>&1; then \
	    echo "scan_shift passed the full netlist with chain 7 cut"; exit 1; \
	fi
	grep -q '^SCAN-SHIFT FAIL: 1 of 17 chains' $(BUILD)/scan_shift_full_bad$(CHECK_TAG).log

ci:
	$(MAKE) -j 4 bench mutants four-state place
	$(MAKE) -j 4 early check-floorplan vt-share scan-shift marker-classes-test

# The marker classes of a repair round on four logs cut from run r24's
# probes and checks (tests/cases/marker_classes): same-net markers alone
# pass, a short between nets or an open net beside them fails.
.PHONY: marker-classes-test
marker-classes-test:
	$(PYTHON_EXE) scripts/eco_marker_classes.py tests/cases/marker_classes/probe_same_net.log
	$(PYTHON_EXE) scripts/eco_marker_classes.py tests/cases/marker_classes/check_same_net.log
	! $(PYTHON_EXE) scripts/eco_marker_classes.py tests/cases/marker_classes/probe_faults.log
	! $(PYTHON_EXE) scripts/eco_marker_classes.py tests/cases/marker_classes/check_open_net.log
	! $(PYTHON_EXE) scripts/eco_marker_classes.py tests/cases/marker_classes/missing.log

# Whole sign-off run on each revision's final layout, then the project's own
# checks on it
.PHONY: signoff-base signoff-eco release

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# figures. A revision whose layout has no figures in runs/signoff.csv (no
# setup_slack_ns row; its bench rows alone do not count) gets --record
# without it, since the command compares every later run, and --release,
# with them.
SIGNOFF_ARGS ?=
RECORD       = runs/signoff.csv
signoff_args = $(or $(SIGNOFF_ARGS),$(if $(shell grep -s '^$(1),setup_slack_ns,' $(RECORD)),,--record))
# Jobs of the sign-off command; fewer while a router run shares the machine
SIGNOFF_JOBS ?= 8

signoff:
	status=0; \
	$(MAKE) signoff-base || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

# Release bars on both revisions, each in a run of its own after make
# signoff: a revision without recorded figures stops here rather than in
# the command (--record and --release can not be combined).
release: final eco-layout
	status=0; \
	for name in muskrat_tf muskrat_tf_eco; do \
	  grep -q "^$$name,setup_slack_ns," $(RECORD) || { echo "release: no recorded layout figures of $$name; run make signoff first"; exit 1; }; \
	  signoff run signoff/$$name.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/release_$$name || status=1; \
	done; \
	exit $$status

signoff-base: final
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(call signoff_args,muskrat_tf) --out $(BUILD)/signoff/muskrat_tf || status=1; \
	$(MAKE) -k check-floorplan four-state clocks || status=1; \
	$(MAKE) -k vt-share scan-shift scan-shift-full CHECK_DB=$(VIEWS)/final.odb || status=1; \
	exit $$status

signoff-eco: eco-layout
	status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(call signoff_args,muskrat_tf_eco) --out $(BUILD)/signoff/muskrat_tf_eco || status=1; \
	$(MAKE) -k eco-scan-shift || status=1; \
	$(MAKE) -k vt-share scan-shift-full CHECK_DB=$(ECO_VIEWS)/final.odb CHECK_TAG=_eco || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# ECO revision: function
# ------------------------------------------------------------------------------

# The ECO revision is the frozen RTL with the patch in eco/ applied to a copy,
# so rtl/ still builds the base. Its sign-off configuration reads the copy from
# build/eco/rtl, so BUILD must be build or a link to it.
ECO_DIR        = $(BUILD)/eco
ECO_PATCH      = eco/skip_marked.patch
ECO_CONFIG     = signoff/muskrat_tf_eco.toml
ECO_RTL_DIGEST := $(call digest,eco-rtl,$(ECO_PATCH) $(VERILOG_FILES))

.PHONY: eco-rtl eco-bench eco-mutants

eco-rtl: $(ECO_DIR)/stamps/rtl.$(ECO_RTL_DIGEST)

# A hunk that does not apply exactly stops the build, and no copy is left.
$(ECO_DIR)/stamps/rtl.$(ECO_RTL_DIGEST):
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/patching $(ECO_DIR)/stamps/rtl.*
	mkdir -p $(ECO_DIR)/patching $(ECO_DIR)/stamps
	cp -r rtl $(ECO_DIR)/patching/rtl
	patch -d $(ECO_DIR)/patching -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
	    --reject-file=- < $(ECO_PATCH)
	mv $(ECO_DIR)/patching/rtl $(ECO_DIR)/rtl
	rm -rf $(ECO_DIR)/patching
	touch $@

eco-bench: eco-rtl
	test build/eco/rtl -ef $(ECO_DIR)/rtl
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco_bench

eco-mutants: eco-rtl
	test build/eco/rtl -ef $(ECO_DIR)/rtl
	signoff run $(ECO_CONFIG) --only mutants,coverage -j 3 --out $(BUILD)/signoff/eco_mutants

# ------------------------------------------------------------------------------
# ECO revision: layout
# ------------------------------------------------------------------------------

# The revision has its own ORFS work folder and flow variant. Its synthesis
# netlist is the reference of the equivalence check and the source of the
# new cells, which flow/eco_revision.tcl adds to the base's final database.
# The filled result goes through the stock final report and GDS steps.
ECO_WORK    = $(ECO_DIR)/orfs
ECO_RESULTS = $(ECO_WORK)/results/asap7/muskrat_tf/eco
ECO_LOGS    = $(ECO_WORK)/logs/asap7/muskrat_tf/eco
ECO_REPORTS = $(ECO_WORK)/reports/asap7/muskrat_tf/eco
ECO_VIEWS   = $(BUILD)/muskrat_tf_eco
ECO_VERILOG = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(VERILOG_FILES))
ECO_CORES  ?= 8
ECO_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*

ECO_ORFS    = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
              WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco NUM_CORES=4 DONT_USE_CELLS='$(DONT_USE)' \
              VERILOG_FILES='$(ECO_VERILOG)'
ECO_BACKEND = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/backend.mk \
              WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(DONT_USE)' \
              VERILOG_FILES='$(ECO_VERILOG)'

ECO_LAYOUT_INPUTS = flow/eco_revision.tcl flow/eco_revision_route.tcl flow/eco_route.tcl flow/clock_sinks.tcl \
                    eco/patch_cells.py flow/eco_crop_route.tcl flow/eco_probe.tcl flow/eco_held_release.tcl \
                    scripts/eco_marker_classes.py \
                    $(sort $(HELD_INPUTS) flow/eco_extract.tcl)

ECO_SYNTH_DIGEST  := $(call digest,$(SYNTH_DIGEST),$(ECO_PATCH))
ECO_LAYOUT_DIGEST := $(call digest_code,$(ECO_SYNTH_DIGEST) $(FINAL_DIGEST) $(HELD_MARGIN) $(HELD_PERCENT),$(ECO_LAYOUT_INPUTS))

.PHONY: eco-synth eco-layout eco-scan-shift revision-held-round revision-touched-round

eco-synth: $(ECO_DIR)/stamps/synth.$(ECO_SYNTH_DIGEST)

$(ECO_DIR)/stamps/synth.$(ECO_SYNTH_DIGEST): $(ECO_DIR)/stamps/rtl.$(ECO_RTL_DIGEST)
	rm -f $(ECO_DIR)/stamps/synth.* $(ECO_DIR)/stamps/layout.*
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_VIEWS)/synth.v
	touch $@

# The run target does not pass OpenROAD's exit status, so the log's last
# line is checked. The revision's route of every signal wire moves hold by
# a few picoseconds (+1.1 ps at FF in run r22, with no repair after it), so
# a held-wire round at the base's margin follows it on its extraction
# (revision-held-round). Should that round's check fail, the revision keeps
# its route without it, and 6_1_held.result says which.
eco-layout: $(ECO_DIR)/stamps/layout.$(ECO_LAYOUT_DIGEST)

$(ECO_DIR)/stamps/layout.$(ECO_LAYOUT_DIGEST): $(STAMPS)/final.$(FINAL_DIGEST) $(ECO_DIR)/stamps/synth.$(ECO_SYNTH_DIGEST)
	rm -f $(ECO_DIR)/stamps/layout.*
	rm -f $(ECO_RESULTS)/6_* $(ECO_VIEWS)/final.*
	mkdir -p $(ECO_RESULTS) $(ECO_VIEWS)
	$(PYTHON_EXE) eco/patch_cells.py $(VIEWS)/synth.v $(ECO_VIEWS)/synth.v \
	  --liberty '$(ECO_LIBERTY)' --out $(ECO_RESULTS)/6_0_patch.tcl
	cp $(VIEWS)/final.odb $(ECO_RESULTS)/6_0_base.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc
	$(ECO_BACKEND) run RUN_SCRIPT=flow/eco_revision.tcl RUN_LOG_NAME_STEM=6_0_eco_revision \
	  ECO_START=6_0_base.odb ECO_START_SDC=6_0_base.sdc ECO_PATCH=$(abspath $(ECO_RESULTS))/6_0_patch.tcl
	grep -q '^ECO revision complete' $(ECO_LOGS)/6_0_eco_revision.log
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/6_1_touched_edit.odb $(ECO_RESULTS)/6_0_eco_edited.odb
	if $(MAKE) --no-print-directory revision-touched-round ROUND_REVISION=eco; then \
	  cp $(ECO_RESULTS)/6_1_touched.odb $(ECO_RESULTS)/6_1_fill.odb; \
	  echo "ECO revision: touched-net round passed, its database is the revision's route" \
	    | tee $(ECO_RESULTS)/6_1_touched.result; \
	else \
	  echo "ECO revision: touched-net round FAILED, every signal wire is routed again" \
	    | tee $(ECO_RESULTS)/6_1_touched.result; \
	  $(ECO_BACKEND) run RUN_SCRIPT=flow/eco_revision_route.tcl RUN_LOG_NAME_STEM=6_0_eco_revision_route && \
	  grep -q '^ECO revision route complete' $(ECO_LOGS)/6_0_eco_revision_route.log; \
	fi
	$(ECO_BACKEND) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_1_round_extract \
	  ECO_ROUND_START=6_1_fill.odb ECO_ROUND_STEM=6_1_round
	grep -q '^Extraction complete' $(ECO_LOGS)/6_1_round_extract.log
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_round.odb
	if $(MAKE) --no-print-directory revision-held-round ROUND_REVISION=eco; then \
	  cp $(ECO_RESULTS)/6_1_held.odb $(ECO_RESULTS)/6_1_fill.odb; \
	  echo "ECO revision: held round passed, its database is the revision's" | tee $(ECO_RESULTS)/6_1_held.result; \
	else \
	  echo "ECO revision: held round FAILED, the revision keeps its route without it" | tee $(ECO_RESULTS)/6_1_held.result; \
	fi
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_BACKEND) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_VIEWS)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/final.gds
	cp $(ECO_RESULTS)/6_final.v   $(ECO_VIEWS)/final.v
	cp $(ECO_RESULTS)/6_final.def $(ECO_VIEWS)/final.def
	touch $@

# Hand-off views of the ECO revision, written and read back as the base's
ECO_VIEWS_DIGEST := $(call digest_code,$(ECO_LAYOUT_DIGEST),$(VIEWS_INPUTS))

eco-views: $(ECO_DIR)/stamps/views.$(ECO_VIEWS_DIGEST)

$(ECO_DIR)/stamps/views.$(ECO_VIEWS_DIGEST): $(ECO_DIR)/stamps/layout.$(ECO_LAYOUT_DIGEST)
	rm -f $(ECO_DIR)/stamps/views.*
	$(call write_views,eco,$(ECO_VIEWS)/final.odb,$(ECO_VIEWS)/views)
	touch $@

eco-check-views: $(ECO_DIR)/stamps/views.$(ECO_VIEWS_DIGEST)
	$(call check_views,eco,$(ECO_VIEWS)/final.odb,$(ECO_VIEWS)/views)

# Scan shift through every chain of the revision, then a cut chain that
# must fail
eco-scan-shift: eco-layout
	tests/scan_shift/run $(ECO_VIEWS)/final.odb --work $(BUILD)/eco_scan_shift
	if tests/scan_shift/run $(ECO_VIEWS)/final.odb --cut 7 --work $(BUILD)/eco_scan_shift_bad \
	    > $(BUILD)/eco_scan_shift_bad.log 2>&1; then \
	    echo "scan_shift passed the revision with chain 7 cut"; exit 1; \
	fi

# The route of the revision's touched nets alone: the release round's
# passes (release_passes) on flow/eco_revision.tcl's edited database, with
# the kept wires held as regular wiring of type FIXED in the crop, the
# router's checker reading the base's final database for the baseline
# markers, and the round's check on the spliced result. Called by
# eco-layout with ROUND_REVISION=eco.
revision-touched-round: RELEASE_HELD = fixed
revision-touched-round:
	find $(ROUND_RESULTS) $(ROUND_REPORTS) $(ROUND_LOGS) -maxdepth 1 -name '6_1_touched*' \
	  ! -name 6_1_touched_edit.odb -delete
	$(call release_check_start,6_1_touched,6_0_base.odb) \
	$(call release_passes,6_1_touched)

# The held-wire round on the ECO revision's routed database, by the
# release round as the base's, in the revision's folders: called by
# eco-layout with ROUND_REVISION=eco
revision-held-round: RELEASE_HELD = fixed
revision-held-round:
	$(call release_round,6_1_held,6_1_round.odb,6_1_round_before.spef,$(HELD_MARGIN),$(HELD_PERCENT))
