Runs
====

Every run of the flow that decided something, newest last. Slack is the
worst over both corners in ps (setup at SS, hold at SS or FF), read by
flow/report_timing.tcl with the flow's constraints unless the record says
otherwise; before the clock tree, clocks are ideal and hold is not judged.
Area is the placed standard-cell area with taps. Each run has a record
under its name.

=======  =======  ============  ========  ==========  ========  ========  =====  =========
run      commit   stage         WNS       TNS         hold      overflow  DRC    area um2
=======  =======  ============  ========  ==========  ========  ========  =====  =========
place1   ab3897d  place         -223.9    -2,218.8    (-11.4)   --        --     10,361
place2   b72dce2  global route  -105.2    -326.2      (-11.0)   0         --     6,973
place3   5c356b0  place         -111.8    -560.7      (-11.4)   --        --     6,960
=======  =======  ============  ========  ==========  ========  ========  =====  =========
