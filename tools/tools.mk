# ============================================================================
# tools.mk    Commands and options of the four design tools
# ============================================================================

TOOL_COMMANDS   = gatesyn laypnr poppy eqcheck

# ----------------------------------------------------------------------------
# Synthesis: gatesyn
# ----------------------------------------------------------------------------

SYNTHESIZE      = gatesyn tools/synth.tcl
SYNTH_VERSION   = gatesyn --version
SYNTH_EFFORT   ?= medium

# Kit cells that synthesis must not choose: the platform's weak cells, which
# crowd the pins, flip-flops without a scan twin, latches, scan flops and the
# clock gates that no wrapper instantiates.
SYNTH_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* \
                  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Layout: laypnr, which reads OpenROAD's Tcl
# ----------------------------------------------------------------------------

LAYOUT          = laypnr -exit
LAYOUT_VERSION  = laypnr -version

# ----------------------------------------------------------------------------
# Simulation: poppy
# ----------------------------------------------------------------------------

SIMULATE        = poppy sim
SIMULATE_VERILATOR = poppy verilate

# ----------------------------------------------------------------------------
# Equivalence: eqcheck
# ----------------------------------------------------------------------------

EQUIVALENCE       = eqcheck
EQUIVALENCE_CHECK = tools/equiv.sh
