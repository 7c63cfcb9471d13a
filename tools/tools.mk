# Command lines of the synthesis, layout and equivalence tools. The Makefile runs every step through these.

SYNTH_RUN = gatesyn tools/synth.tcl
LAYOUT_RUN = laypnr -exit
EQUIV_REFERENCE = gatesyn ref --top dbe_slice --threads $(THREADS)
EQUIV_RUN = eqcheck --config
