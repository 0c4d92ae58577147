.. ---------------------------------------------------------------------------
.. runs.rst : layout runs and their figures
.. ---------------------------------------------------------------------------

======
Runs
======

1. Table
========

Each run of the layout flow that decided something is listed below, with
the stage it reached and its figures at that stage. Slacks are the worst of
``clk_core`` at the slow corner (WC) with 5% derates, in ps. Hold is at the
fast corner (BC). Area is standard-cell area in um2, without the SRAMs.

=========  ========  ==========  =======  ==========  =======  ========  =====  ========  ===============================
Run        Commit    Stage       WNS      TNS         Hold     Overflow  DRC    Area      Record
=========  ========  ==========  =======  ==========  =======  ========  =====  ========  ===============================
place-1    6f7c6cf*  placement   -371.5   -168,742    .        .         .      .         ``place-1.rst``
place-2    afc6020   placement   +23.0    0           -4.1     .         .      7,516     ``place-1.rst``
signoff-1  ab38d53*  routed      -0.8     -0.8        -47.1    .         107    8,102     ``signoff-1.rst``
final-1    cfd2f0f   final       -11.9    -44.4       +7.7     11        608    8,088     ``signoff-1.rst``
=========  ========  ==========  =======  ==========  =======  ========  =====  ========  ===============================

Hold at placement is taken with ideal clocks. The figures of signoff-1 are
the sign-off command's, with its own extraction, and its hold figure is from
the shift mode. Its DRC count is the router's 68 rule markers and 39 shorts. final-1 is the
flow's own figure after the ECO stage, read with the layout tool's
extraction, which tolerates the shorts: 122 router violations and 486
markers where the key pins meet the notch. Its final report stopped on
the shorts (the stage exits 1), and no sign-off run was made on it. Overflow and DRC count are
given from global and detailed routing on.

A commit marked with ``*`` means that the run used the working tree just
before that commit, which then landed the change it tested.
