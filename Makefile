# ==============================================================================
# Makefile: implementation stages of muskrat_tf
# ==============================================================================

BUILD         ?= build
VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))

WORK     = $(BUILD)/orfs
STAMPS   = $(BUILD)/stamps
RESULTS  = $(WORK)/results/asap7/muskrat_tf/base
VIEWS    = $(BUILD)/muskrat_tf

# The platform sets DONT_USE_CELLS after reading flow/config.mk, so the list is
# given on the command line. DFFHQx4 is barred because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
           WORK_HOME=$(WORK) NUM_CORES=4 DONT_USE_CELLS='$(DONT_USE)'

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs or of an earlier stage's inputs
# changes, whatever the file dates say.
SYNTH_INPUTS     = flow/config.mk constraints/func.sdc $(VERILOG_FILES)
FLOORPLAN_INPUTS = flow/outline.mk flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_replace.tcl
PLACE_INPUTS     = flow/scan_stitch.tcl

digest = $(firstword $(shell (echo '$(1) $(DONT_USE)'; cat $(2)) | sha256sum))

SYNTH_DIGEST     := $(call digest,$(SYNTH_INPUTS),$(SYNTH_INPUTS))
FLOORPLAN_DIGEST := $(call digest,$(SYNTH_DIGEST),$(FLOORPLAN_INPUTS))
PLACE_DIGEST     := $(call digest,$(FLOORPLAN_DIGEST),$(PLACE_INPUTS))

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

clean:
	rm -rf $(WORK) $(STAMPS) $(VIEWS)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CONFIG   = signoff/muskrat_tf.toml
OPENROAD = openroad -exit -no_init -threads 4

.PHONY: bench mutants early check-floorplan vt-share ci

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
	for damage in orientation pin chain; do \
	    if DATABASE=$(VIEWS)/placed.odb BREAK=$$damage $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(BUILD)/check_floorplan_$$damage.log 2>&1; then \
	        echo "check_floorplan passed a database with a damaged $$damage"; exit 1; \
	    fi; \
	    grep -q "FLOORPLAN CHECK FAIL" $(BUILD)/check_floorplan_$$damage.log; \
	done

vt-share: place
	DATABASE=$(VIEWS)/placed.odb $(OPENROAD) scripts/vt_share.tcl

ci:
	$(MAKE) -j 3 bench mutants place
	$(MAKE) early check-floorplan vt-share
