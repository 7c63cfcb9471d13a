SYNTH_RUN = gatesyn tools/synth.tcl
LAYOUT_RUN = laypnr -exit
EQUIV_REFERENCE = gatesyn ref --top dbe_slice --threads $(THREADS)
EQUIV_RUN = eqcheck --config
EQUIV_JOB = tclsh tools/eqcheck_job.tcl
FOUR_STATE_SIM = tools/four_state.sh
LAYOUT_HOOKS = tools/layout_hooks.tcl
