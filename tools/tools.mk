# ============================================================
# tools.mk : tool commands and settings for the Makefile
# ============================================================

# ------------------------------------------------------------
# Commands
# ------------------------------------------------------------

SYNTHESIS   := gatesyn
ROUTER      := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck
SIGNOFF     := signoff

# Cores for the sign-off command; empty takes the machine's
SIGNOFF_CORES ?=
RUN_SIGNOFF    = $(SIGNOFF) run $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_THREADS := 8
SYNTH_SDC_DIR := /opt/signoff
SYNTH_MACROS  := fakeregfile_64x64 fakeregfile_128x64

# Settings reach the script through the environment
SYNTHESIZE = SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
             SYNTH_BLACKBOXES='$(5)' SYNTH_MACROS='$(SYNTH_MACROS)' \
             SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' \
             $(SYNTHESIS) $(SYNTH_SCRIPT)

# ------------------------------------------------------------
# Place and route
# ------------------------------------------------------------

ROUTER_THREADS := 8

# One flow stage: a Tcl script of OpenROAD commands, run from the root
RUN_STAGE = $(ROUTER) -no_init -no_splash -exit -threads $(ROUTER_THREADS) -log $(2) $(1)

# ------------------------------------------------------------
# Simulation
# ------------------------------------------------------------

SIM_THREADS := 2

# One run of the bench on the RTL: files, top, plusargs
SIMULATE = $(SIMULATOR) sim --threads $(SIM_THREADS) $(1) --top $(2) $(3)

# A scan flush of a netlist, in four states. The memory models' checks
# are dropped, because shifting drives their ports with the pattern.
SCAN_SIMULATE = $(SIMULATOR) sim --threads $(SIM_THREADS) --no-assert --timescale 1ns/1ps $(1) --top $(2) $(3)

# A macro definition for the simulator's command line: name, value
SIM_DEFINE = +define+$(1)=$(2)

# The same from a random two-state start of every instance of one module:
# files, top, plusargs, module, seed
SIMULATE_RANDOM = $(SIMULATOR) sim --threads $(SIM_THREADS) $(1) --top $(2) \
                  --two-state=random:$(5) --two-state-module $(4) $(3)

# ------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------

EQUIV_THREADS   := 4
EQUIV_BUDGET_S  := 600
EQUIV_MEMORY_GB := 8

# A level's netlist against its RTL: level, netlist, clocks, inputs held,
# black boxes. PROVE_FAULT changes one gate of the netlist first and passes
# only when the difference is found.
EQUIV_SETTINGS = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_MEMORY_GB=$(EQUIV_MEMORY_GB)
PROVE_EQUAL    = $(EQUIV_SETTINGS) tools/equiv.sh $(1) $(2) $(BUILD)/$(1)/synth_files.txt '$(3)' '$(4)' '$(5)'
PROVE_FAULT    = $(EQUIV_SETTINGS) tools/equiv.sh --fault $(1) $(2) $(BUILD)/$(1)/synth_files.txt '$(3)' '$(4)' '$(5)'

# ------------------------------------------------------------
# Versions, for the content stamps
# ------------------------------------------------------------

TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>/dev/null; $(ROUTER) -version 2>/dev/null; \
                         $(SIMULATOR) --version 2>/dev/null; $(EQUIVALENCE) --version 2>/dev/null)

# ------------------------------------------------------------
# Equivalence of release 2.1 against release 2.0
# ------------------------------------------------------------

# A unit's netlist against release 2.0's RTL and its own: unit, release
# 2.0's file list, release 2.1's file list, constraints, clocks, inputs
# held, black boxes, then for a unit proved at one instance's parameters
# the job's name and the parameters (NAME=VALUE). PROVE_RELEASE_OPEN is
# for a unit whose release 2.0 golden has the scan_en pin of the wiring
# patch and never reads it. PROVE_RELEASE_FAULT changes one gate of the
# netlist first and passes only when both differences are found, and
# PROVE_RELEASE_OPEN_FAULT does the same for a unit of the open kind.
PROVE_RELEASE            = $(EQUIV_SETTINGS) tools/equiv_release.sh $(1) $(2) $(3) $(4) '$(5)' '$(6)' '$(7)' '$(8)' '$(9)'
PROVE_RELEASE_OPEN       = EQUIV_NO_GUESS=false $(PROVE_RELEASE)
PROVE_RELEASE_FAULT      = $(EQUIV_SETTINGS) tools/equiv_release.sh --fault $(1) $(2) $(3) $(4) '$(5)' '$(6)' '$(7)' '$(8)' '$(9)'
PROVE_RELEASE_OPEN_FAULT = EQUIV_NO_GUESS=false $(PROVE_RELEASE_FAULT)
