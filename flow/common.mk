# ORFS settings shared by the band partition and the top

ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif

# LVT comes first because the first Vt named gives the flops and clock buffers. Every stage
# reads all three flavors, but synthesis maps to LVT and RVT only: SLVT cells are left to setup
# repair, which swaps a cell to SLVT where its path needs it, so the share stays under 28% of cells.
FLOW_VT = LVT RVT SLVT
FLOW_SLVT_CELLS = *_ASAP7_75t_SL

# The platform assigns DONT_USE_CELLS with '=', so this list reaches ORFS on make's command line.
# DFFHQx4 is barred because it has no scan twin, so every flop maps to DFFHQN and can become an SDFH.
FLOW_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_SYNTH_DONT_USE_CELLS = $(FLOW_DONT_USE_CELLS) $(FLOW_SLVT_CELLS)

FLOW_THREADS = 4
# Threads of each level's own stages. Detailed route and repair give the same result again only at the
# same count, so each level keeps the count that its recorded runs used.
BAND_THREADS ?= 8
TOP_THREADS ?= 12

# Everything below is read by ORFS only, which includes this file through a design's config.mk.
ifdef DESIGN_CONFIG

# platform
export PLATFORM = asap7
export NUM_CORES = $(FLOW_THREADS)
export CORNER = WC
export ASAP7_USE_VT = $(FLOW_VT)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# Keep every module, down to the wrappers, so that constraints and reports find units by instance name.
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The stock adder map (FAx1, HAxp5) and yosys's inner ABC pass leave slow carry chains at this period.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 941
export SKIP_REPORT_METRICS = 1

endif
