.. ============================================================================
.. runs.rst -- table of layout runs
.. ============================================================================

====
Runs
====

Each run that decided something is listed below. Slack is setup and hold at
the slow corner with ideal clocks, 27 ps and 8 ps of uncertainty and the OCV
derates of the constraints, from placement parasitics. It rests on the
typical-only macro views, so it is an estimate.

=====================  ================  ========  ======  ========  =================  ====  ==========
Run                    Stage reached     WNS ps    TNS ps  Hold ps   Overflow           DRC   Area um2
=====================  ================  ========  ======  ========  =================  ====  ==========
``first_placement``    detailed place    +29.9     0       +18.9     0 (global route)   n/a   22,849
``flow_gates``         detailed place    +29.9     0       +18.9     n/a                n/a   22,849
=====================  ================  ========  ======  ========  =================  ====  ==========
