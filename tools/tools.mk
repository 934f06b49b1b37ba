# Tool commands, included by the Makefile

# Synthesis: gatesyn runs a Tcl script, whose argument is the output folder.
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
synthesize = gatesyn tools/synth.tcl $(1)

# Layout: laypnr runs OpenROAD's Tcl. OpenROAD can't read its database, so
# every stage also writes DEF for the pictures and checks.
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
layout = BUILD_DIR=$(BUILD) laypnr -threads 8 -no_splash -exit $(1)
