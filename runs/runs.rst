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

==========  ========  ==========  =======  ==========  =======  ========  ======  ========  ===============================
Run         Commit    Stage       WNS      TNS         Hold     Overflow  DRC     Area      Record
==========  ========  ==========  =======  ==========  =======  ========  ======  ========  ===============================
place-1     6f7c6cf*  placement   -371.5   -168,742    .        .         .       .         ``place-1.rst``
place-2     afc6020   placement   +23.0    0           -4.1     .         .       7,516     ``place-1.rst``
signoff-1   ab38d53*  routed      -0.8     -0.8        -47.1    .         107     8,102     ``signoff-1.rst``
final-1     cfd2f0f   final       -11.9    -44.4       +7.7     11        608     8,088     ``signoff-1.rst``
final-2     da2a57f*  ECO         .        .           .        9         31      .         ``final-5.rst``
signoff-2   da2a57f   stopped     -150.7   .           .        .         .       .         ``signoff-3.rst``
final-3     87708d0*  final       -105.8   -361.4      +10.6    .         0       8,276     ``final-5.rst``
final-4     87708d0   final       +1.5     0           +7.1     .         0       8,293     ``final-5.rst``
final-5     5619230   final       +1.2     0           +7.3     0         0       8,355     ``final-5.rst``
signoff-3   5619230   sign-off    +11.3    0           +7.2     .         0       8,355     ``signoff-3.rst``
final-6     wt        ECO         .        .           .        .         .       .         ``final-14.rst``
final-7     wt        final       -46.8    -81.3       +8.2     .         0       8,195     ``final-14.rst``
final-8     wt        final       -20.4    -41.3       +8.2     .         0       .         ``final-14.rst``
final-9     wt        final       -48.2    -48.2       +7.6     .         0       .         ``final-14.rst``
final-10    wt        final       -69.1    -194.0      +7.6     .         0       .         ``final-14.rst``
final-11    wt        final       -216.6   -1,641.7    +7.8     .         shorts  .         ``final-14.rst``
final-12    be5866a   final       -22.4    -22.9       +7.6     0         0       8,156     ``final-14.rst``
signoff-4   be5866a   sign-off    -8.5     -16.5       +7.5     .         0       8,156     ``signoff-4.rst``
final-13    edb9d1d   final       +0.1     0           +7.6     0         0       8,156     ``final-14.rst``
signoff-5   edb9d1d   sign-off    -6.5     -8.1        +7.5     .         0       8,156     ``signoff-6.rst``
final-14    c759f7e   final       +0.1     0           +7.6     0         0       8,156     ``final-14.rst``
signoff-6   c759f7e   sign-off    -6.5     -6.5        +7.5     .         0       8,156     ``signoff-6.rst``
final-15    17eda0c*  final       +1.8     0           +7.9     0         0       .         ``final-17.rst``
final-16a   wt        placement   -28.6    -58.7       .        .         .       7,916     ``final-17.rst``
final-16b   b9acd8a*  global      -709.4   -15,950.9   +7.1     27        .       .         ``final-17.rst``
final-17a   wt        global      -94.1    -605.4      +5.7     0         .       .         ``final-17.rst``
final-17    520469e   final       +2.5     0           +7.7     0         0       8,703     ``final-17.rst``
signoff-7   520469e   sign-off    +3.7     0           +7.5     .         0       8,703     ``signoff-7.rst``
final-18    67459d0   final       +16.2    0           +7.3     0         0       8,665     ``final-17.rst``
signoff-8   67459d0   stopped     +22.1    0           +7.3     .         0       8,665     ``release-1.0.rst``
rel-1.0     67459d0   sign-off    +22.1    0           +7.3     .         0       8,665     ``release-1.0.rst``
final-20    wt        final       +6.0     0           +8.1     0         0       .         ``release-1.1.rst``
final-21    b808034   final       +9.9     0           +7.9     0         0       8,780     ``release-1.1.rst``
signoff-9   5d665d8   sign-off    +12.3    0           +7.8     .         0       8,780     ``release-1.1.rst``
final-22    ad03ff1   final       +9.9     0           +7.9     0         0       8,780     ``final-22.rst``
place-22w   wt        placement   -14.3    -49.2       +6.5     .         .       .         ``final-22.rst``
final-22a   wt        final       +10.4    0           +7.7     0         0       9,076     ``final-22.rst``
final-22b   wt        clock tree  .        .           .        .         .       .         ``final-22.rst``
final-22c   wt        final       -50.7    -53.5       +7.4     0         0       8,934     ``final-22.rst``
final-22d   4f4a4e0   final       +9.9     0           +7.4     0         0       8,938     ``final-22.rst``
signoff-10  2d745d4   sign-off    +16.9    0           +7.4     .         0       8,938     ``release-1.1.rst``
rel-1.1     03a80b4   sign-off    +16.9    0           +7.4     .         0       8,938     ``release-1.1.rst``
eco-1a      3e26c50   sign-off    +16.8    0           +7.4     .         0       8,938     ``eco-1.rst``
eco-1b      f87d7db*  final       +11.3    0           +7.4     .         0       8,938     ``eco-1.rst``
rel-1.2     f87d7db   sign-off    +16.9    0           +7.4     .         0       8,938     ``release-1.2.rst``
power-1b    84c847a*  final       +9.0     0           +7.8     .         0       8,835     ``power-1.rst``
power-1c    6c47414*  route       .        .           .        6         1,602   .         ``power-1.rst``
power-1d    6c47414*  final       -123.3   -11,813     +7.8     .         0       9,146     ``power-1.rst``
power-1e    3c564e4   final       -47.0    -209        +7.7     .         0       8,936     ``power-1.rst``
power-1f    3c564e4*  global      .        .           .        fail      .       .         ``power-1.rst``
power-1g    3c564e4*  global      .        .           .        fail      .       .         ``power-1.rst``
power-1h    3c564e4*  route       .        .           .        .         .       .         ``power-1.rst``
power-1i    a145fa5*  route       .        .           .        .         1,782   .         ``power-1.rst``
power-1j    a145fa5   final       -27.9    -730        +7.4     .         0       8,840     ``power-1.rst``
power-1k    a145fa5*  ECO         .        .           .        .         5,637   .         ``power-1.rst``
power-1l    29607d4   ECO         -27.9    -748        +7.4     .         0       .         ``power-1.rst``
power-1m    29607d4*  final       +0.9     0           +7.7     .         0       8,536     ``power-1.rst``
power-1n    e6840ab*  final       +0.7     0           +7.7     .         0       8,536     ``power-1.rst``
rel-1.3     e6840ab   sign-off    +1.6     0           +7.7     .         0       8,536     ``release-1.3.rst``
final-23    8cdb083   final       +0.7     0           +7.7     .         0       8,536     ``derivative-1.rst``
signoff-10  a6f8d5d   sign-off    +1.6     0           +7.7     .         0       8,536     ``derivative-1.rst``
rel-1.4     4b5d431   sign-off    +1.6     0           +7.7     .         0       8,536     ``release-1.4.rst``
rel-1.4.1   efbffda   sign-off    +1.6     0           +7.7     .         0       8,536     ``release-1.4.1.rst``
margin-1a   wt        placement   -73.6    -1,977.4    +9.9     .         .       7,870     ``margin-1.rst``
margin-1    wt        final       +11.8    0           +7.7     .         0       8,534     ``margin-1.rst``
margin-2    wt        ECO         -4.0     -6.8        +7.1     .         .       .         ``margin-2.rst``
margin-3    wt        final       +0.3     0           +7.7     .         0       8,538     ``margin-3.rst``
margin-4    wt        final       +15.0    0           +7.5     .         0       8,449     ``margin-4.rst``
margin-5    wt        final       +21.7    0           +7.5     .         0       8,450     ``margin-5.rst``
margin-6    wt        final       +21.4    0           +7.5     .         0       8,451     ``margin-6.rst``
margin-7    wt        final       +21.7    0           +7.5     .         0       8,451     ``margin-7.rst``
margin-8    wt        final       +21.4    0           +7.5     .         0       8,449     ``margin-8.rst``
margin-9    a2c4e17*  final       +21.4    0           +7.5     .         0       8,448     ``margin-9.rst``
rel-1.6a    f3c89c4   sign-off    +18.1    0           +7.4     .         0       8,613     ``release-1.6.rst``
rel-1.6b    wt        ECO         +22.2    0           +7.3     .         0       .         ``release-1.6.rst``
rel-1.6c    ea19cc3   ECO         +9.7     0           +7.5     .         0       .         ``release-1.6.rst``
rel-1.6     cf647b4   sign-off    +18.1    0           +7.4     .         0       8,613     ``release-1.6.rst``
rel-1.6.1a  4889f63   sign-off    +18.1    0           +7.4     .         0       8,613     ``release-1.6.1.rst``
rel-1.6.1   d47df69   sign-off    +18.1    0           +7.4     .         0       8,613     ``release-1.6.1.rst``
==========  ========  ==========  =======  ==========  =======  ========  ======  ========  ===============================

Hold at placement is taken with ideal clocks. The figures of signoff-1 are
the sign-off command's, with its own extraction, and its hold figure is from
the shift mode. Its DRC count is the router's 68 rule markers and 39 shorts. final-1 is the
flow's own figure after the ECO stage, read with the layout tool's
extraction, which tolerates the shorts: 122 router violations and 486
markers where the key pins meet the notch. Its final report stopped on
the shorts (the stage exits 1), and no sign-off run was made on it. Overflow and DRC count are
given from global and detailed routing on.

From final-2 on, DRC counts leave out the 486 markers where the key pins
meet the router's blockage outside the die on the notch edge, which the
sign-off router check does not report (``doc/checks.rst``, section 5).
``notch-1.rst`` gives their cause, from a test layout with the same pins.
Final-2's figures stop at the ECO stage, whose extraction refused the
remaining shorts. Signoff-2 judged final-2's layout and was stopped in its
DRC step when final-5 had replaced that layout. Sign-off rows give the
command's own figures: setup in func at SS, hold at FF.

A commit marked with ``*`` means that the run used the working tree just
before that commit, which then landed the change it tested. ``wt`` marks a
run of a working tree whose change was replaced before it landed, and its
record says what it held.

Runs eco-1a, eco-1b and rel-1.2 start from the base layout, which
``make base`` builds from release 1.1's commit, and change it by the
metal-only patch alone. eco-1a ran on a branch whose patch files equal
those of 3e26c50, and its electrical check failed on two slews
(``eco-1.rst``, section 3).

Runs power-1b to power-1n built new layouts for release 1.3; a star marks
an uncommitted change of a flow setting or script, which ``power-1.rst``
names. power-1h was stopped in detailed routing, and power-1n reran
power-1m's layout from the ECO stage with the release's scripts.

Run rc-1 compared the flow's extraction of final-14 with sign-off's and
made no layout, so it has a record (``rc-1.rst``) and no row.

Run final-23 rebuilt the slice with the flow scripts that serve both levels,
and its final DEF is byte-equal to that of rel-1.3. Runs signoff-10 and
rel-1.4 judged that layout with the testbench of release 1.4, and rel-1.4.1
rebuilt it byte-equal and judged it with the testbench of release 1.4.1,
as rel-1.4.1-p1 did with the derivative's layout of rel-1.4-p1.

Runs margin-1a to margin-9 built the slice's second layout for release
1.5 from release 1.4.1's RTL and outline. Their flow figures are the
final stage's, read with the layout tool's extraction, which reads high
against sign-off (run rc-1). Each record gives the sign-off figures that
decided the next run. margin-2 ran on 4 threads and stopped after the ECO
stage.

Runs rel-1.6a to rel-1.6 built the slice's layout of release 1.6 from the
RTL of run handshake-1. rel-1.6b judged the SRAM windows at both corners in
the ECO stage's window round, on a change that was not kept, and rel-1.6c
in the threshold repair. Both were stopped before a sign-off run ended,
and their figures are the flow's, rel-1.6b's after the threshold recovery
and rel-1.6c's after the threshold repair.

Run drc-1 drew the sign-off DRC windows of the release 1.6 layouts of both
levels at seeds 2 to 5, and each draw passed with 0 violations
(``drc-1.rst``).

2. Hand-off runs
================

Each run of the hand-off views and the integration check is listed below.

=============  ========  ========  ===========  ===========  ======================
Run            Commit    Layout    Views check  Integration  Record
=============  ========  ========  ===========  ===========  ======================
integration-1  96c854b   final-14  pass         pass         ``integration-1.rst``
integration-2  67459d0*  final-17  pass         fail, pass   ``integration-2.rst``
integration-3  67459d0   rel-1.0   pass         pass         ``integration-2.rst``
views-2        1178658*  final-21  pass         .            ``views-2.rst``
integration-4  4373bb4   rel-1.2   pass         pass         ``release-1.2.rst``
integration-5  22aebb7   rel-1.3   pass         pass         ``release-1.3.rst``
integration-6  4b5d431   rel-1.4   pass         pass         ``release-1.4.rst``
integration-7  5f2c81f   rel-1.6   pass         pass         ``integration-7.rst``
=============  ========  ========  ===========  ===========  ======================

Run views-2 took its layout from a rebuild of final-21's flow inputs at
commit ad03ff1, and its views check includes the check on the widened
abstract. Run integration-4 also built the views of the base layout and
compared the two (``make views-base``, ``make views-compare``).

Runs p1-views-1 and p1-integration-1 built the derivative's views and ran
its integration check on p1-layout-1, and both passed (integration
document, section 14). On the release layout of the derivative ``make
views-p1`` and ``make integration-p1`` passed in run release-1.4-p1
(``release-1.4.rst``), and on the release 1.6 layout in run
p1-integration-2 (``integration-7.rst``). The views and integration
checks of the release 1.5 and 1.6 runs are in their release records; the
slice's integration check failed in the release 1.6 run and passed in run
integration-7 on the same layout.

3. Derivative runs
==================

Each layout run of the derivative ``cls_slice_p1`` is listed below in the
columns of section 1. Sign-off rows give the command's figures, and final
rows the flow's own.

=============  ========  ==========  =======  ==========  =======  ========  ======  ========  ===============================
Run            Commit    Stage       WNS      TNS         Hold     Overflow  DRC     Area      Record
=============  ========  ==========  =======  ==========  =======  ========  ======  ========  ===============================
p1-layout-1    8cdb083   final       +15.3    0           +7.0     0         0       4,696     ``derivative-1.rst``
p1-signoff-b   a6f8d5d   sign-off    +20.2    0           +7.0     .         0       4,696     ``derivative-1.rst``
p1-layout-2    53722ec*  final       +15.4    0           +0.9     0         0       4,700     ``derivative-1.rst``
p1-signoff-c   53722ec*  sign-off    +17.6    0           +0.8     .         .       4,700     ``derivative-1.rst``
p1-layout-3    53722ec*  final       +15.1    0           +2.2     0         0       4,713     ``derivative-1.rst``
p1-layout-4    e60f4a7   final       +15.1    0           +11.8    0         0       4,742     ``derivative-1.rst``
p1-signoff-d   e60f4a7   sign-off    +11.0    0           +11.7    .         .       4,742     ``derivative-1.rst``
rel-1.4-p1     4b5d431   sign-off    +11.0    0           +11.7    .         0       4,742     ``release-1.4.rst``
rel-1.4.1-p1   efbffda   sign-off    +11.0    0           +11.7    .         0       4,742     ``release-1.4.1.rst``
p1-layout-5    ca639ea   ECO         +55.8    0           +8.2     .         0       .         ``release-1.6.rst``
p1-signoff-e   5112c30   sign-off    .        .           .        .         .       .         ``release-1.6.rst``
rel-1.6-p1     cf647b4   sign-off    +18.9    0           +8.6     .         0       4,620     ``release-1.6.rst``
rel-1.6.1-p1   4889f63   sign-off    +18.9    0           +8.6     .         0       4,620     ``release-1.6.1.rst``
=============  ========  ==========  =======  ==========  =======  ========  ======  ========  ===============================

The hold figure of p1-signoff-c is at SS, where that layout was worst, and
the others are at FF. Run p1-signoff-c ran the slack and clock groups
alone, and p1-signoff-d those and the electrical and routing groups. The
ECO stage of p1-layout-5 kept the router's wires and then stopped on an
error of the script, and p1-signoff-e failed its electrical check and was
stopped before its mutant check, so it gave no figures.
