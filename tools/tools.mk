# Tool commands, included by the Makefile

# Synthesis: gatesyn runs a Tcl script, whose argument is the output folder.
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
synthesize = gatesyn tools/synth.tcl $(1)

# The same with one parameter of the top set: output folder, NAME=VALUE
synthesize_with = TOP_PARAMETER=$(2) gatesyn tools/synth.tcl $(1)

# Layout: laypnr runs OpenROAD's Tcl. OpenROAD can't read its database, so
# every stage also writes DEF for the pictures and checks. The layout scripts
# reach laypnr's own commands through the procedures of the hook file.
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Results repeat exactly only at a fixed thread count. Releases are built at
# 8; trials that run side by side may take 4.
LAYOUT_THREADS ?= 8
layout = BUILD_DIR=$(BUILD) LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(1)

# The same on the database of another build folder: folder, script
layout_on = BUILD_DIR=$(1) LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(2)
