..
   ---------------------------------------------------------------------------
   runs.rst  Table of flow runs
   ---------------------------------------------------------------------------

====
Runs
====

1 Table
=======

Each run of the flow that decided something is listed below with the commit it
ran on. Slack is at the slow corner with 5% derates and the setup uncertainty,
for ``clk`` unless the record says otherwise. Placed figures use estimated wires
and ideal clocks. Area is the standard-cell area with scan flops over the
placement rows. The records beside this file give the paths, the diagnosis and
the fix.

=====  ========  ===============  ========  ==========  ========  =========  =====  ==============
run    commit    stage reached    WNS (ns)  TNS (ns)    hold      overflow   DRC    area (um2, %)
=====  ========  ===============  ========  ==========  ========  =========  =====  ==============
r01    bf61291   global placement -1.236    -26.94      not run   not run    n/a    675,400, 50.0
=====  ========  ===============  ========  ==========  ========  =========  =====  ==============
