# SYNTHESIS
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# LAYOUT
# Synthesis and layout run at a fixed thread count, whatever THREADS asks,
# because their results depend on it.
FLOW_THREADS = 8
PNR = laypnr -exit -no_splash -threads $(FLOW_THREADS)
PNR_HOOK = tools/hooks/layout.tcl
STREAM_SCRIPT = tools/stream.tcl

# OPEN TOOLS
OPENROAD = openroad -exit -no_splash -threads $(THREADS)
SIGNOFF = signoff

# STATIC TIMING
STA = sta -no_splash -exit -threads $(THREADS)
