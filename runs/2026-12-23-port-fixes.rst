Compact derivative with three fixes at the ports
================================================

Releases 1.0, 1.1 and 2.0 carry three defects at the ports, and their
sign-off held ``scan_en`` constant in both modes. The fixes are a patch on a
copy of release 1.1's RTL (``compact/nador_l1d_fixes.patch``) and their
tests a patch on a copy of the frozen bench
(``compact/nador_l1d_fixes_tb.patch``). The compact derivative was
synthesized and laid out again with them. Releases 1.0 and 1.1 keep their
layouts, and their sign-off now times ``scan_en`` as well.

Defects and fixes
-----------------

==========================================  ==========================================  =============================================
Defect                                      Cause                                       Fix
==========================================  ==========================================  =============================================
A reject on port 1 is answered before an    the reject path of the issue unit skipped   the reject path waits for an older packet
older configuration packet (Ordering)       the wait for an older packet on port 0
With one to four enabled ways, stores that  ways hit by stores in SE and RS stay out    an allocation that finds no way marks its
keep hitting them starve a miss to another  of victim choice, and every retry met the   entry; a load or store to that set whose
line of the set                             same exclusions                             line has no entry waits in IS meanwhile
A reject takes its tag copy's unread        the hit registers loaded for every request  they load only for a request that read its
output as its lookup and can ask for a      in RD, and SE asked for a repair with no    tag copy, and a reject never asks for a
parity repair                               reject mask                                 repair
==========================================  ==========================================  =============================================

The first version of the second fix held only stores. A review of it from
the specification alone (Nador-L1D design review, rows 26 to 29) showed a
load stream to new lines of the set keeping a marked miss waiting without
end, because a newcomer with a lower entry number takes the way that comes
free. Loads are held as well since commit f2fc90d.

Tests, before and after
-----------------------

The bench cases run in ``+test=config`` and ``+test=hazards``:

::

    ERROR cycle 7354: reject behind a packet: port 1 op 0010 taken at edge 3, packet at edge 3, answered 48 cycles before the packet
    ERROR cycle 40897: store stream, one way, load on port 1: no miss request and no response 201 cycles after the load was taken
    ERROR cycle 42678: load stream, loads on the other port: load of the second line on port 1 has no miss request and no response 361 cycles after it was taken (bound 360), 20 of 48 new lines taken by then

==========================  ===============================  =======================  ===================
Case                        Release 1.1's RTL                Stores-only fix          Fixes
==========================  ===============================  =======================  ===================
reject behind a packet, 8   all 8 fail, answered 45 to 55    pass                     pass
variants                    cycles before the packet
store stream, one and two   all 3 rounds fail (no miss       pass                     pass
enabled ways                request 201 cycles after the
                            load)
load stream beside a        fails                            all 3 rounds fail (miss  pass (165, 137 and
marked miss, 3 rounds                                        request after 5,433,     161 cycles, bound
                                                             1,841 and 1,067 cycles)  360)
==========================  ===============================  =======================  ===================

The four-state reset check now sends a reject on each port before its first
lookup, after power-up and after a reset in mid-traffic. On the routed
netlists of releases 1.0 and 1.1 and on release 2.0's synthesized netlist it
fails the same way, and on the RTL of all of them it passes, because the
simulator takes the unknown parity bit in an ``if`` as false:

::

    reset_unknown_tb: cycle 98: reject op 0010 on port 0 before its first lookup answered, err 1
    reset_unknown_tb: cycle 104: reject op 1001 on port 1 before its first lookup answered, err 1
    reset_unknown_tb: cycle 108: unknown control output: ready 1 1, rsp0 valid x err 0 id xxxxxx, rsp1 valid x err x id xxxxxx, l2_req_valid x, l2_wb_valid 0, l2_fill_credit 0
    reset_unknown: FAIL: netlist, seed 1: the simulation exited with 1

With the fixes, the RTL and the compact netlist pass (run
compact-checks-71abe24). The reject after the reset in mid-traffic does not
fail on its own before the fixes, because the tag copy's held row is known
then, so it guards only against a regression.

Layout
------

``make compact-views`` took the fixed RTL from synthesis to the views in
about five minutes. Synthesis gave 48,831 cells (release 2.0: 47,964),
10,272 registers (10,256). The timing ECO met its aims in two rounds:

::

    mode   corner    setup_was  setup_now   hold_was   hold_now   slew    cap
    func   slow          52.12      51.49      16.44      21.60      0      0
    func   typical      188.92     190.46      11.82      17.52      0      0
    func   fast         263.16     263.37       3.64      12.30      0      0
    Cells added: 141 (140 BUFx2_ASAP7_75t_L, 1 BUFx4_ASAP7_75t_L)
    Every aim is met.

The die, the RAMs and the pin groups are those of release 2.0. The pin
placer follows the netlist within each group, so 588 of 757 pins moved, by
up to 26.8 um.

Sign-off
--------

Run ``signoff-compact-71abe24`` (``signoff run
signoff/nador_l1d_compact.toml -j 4 --record``, 58 minutes, with ``scan_en``
timed in shift) ended::

    SIGNOFF PASS nador_l1d_compact: 30 passed; not applicable: frozen, antenna, levels, record

==============================  ============================  ============================
Item                            Release 2.0                   With the fixes
==============================  ============================  ============================
Setup, func                     +38.1 ps SS, +180.5 TT,       +55.6 ps SS, +190.6 TT,
                                +258.1 FF                     +266.0 FF
Hold, func and shift            +22.8 ps SS, +17.3 TT,        +21.6 ps SS, +17.5 TT,
                                +12.2 FF                      +12.3 FF
Scan shift setup at SS          +6.44 ns                      +6.45 ns
Port registers from the mean    49.0 ps at SS                 33.3 ps at SS
Logic cells                     47,906                        48,744
Routed utilization              67.3%                         67.6%
IR drop                         0.92%                         0.92%
Idle power, held and random     3.3% and 8.5%                 3.5% and 7.8%
Hold buffers                    1,764                         1,760
SLVT share                      3.1%                          1.5%
Mutants, all and control        27 of 30, 17 of 20            27 of 30, 16 of 20 (17 of 20)
==============================  ============================  ============================

The mutant check found a new survivor in the fixes' own logic: the set
compare of the hold inverted (survivor 94, in the logic of
``u_issue.is_set_hold``). The bench marked only whichever entry was free, so
a mutant in another entry's copy of the compare went unseen. The bench now
marks the stalled allocation in each entry number 0 to 15 with the stores on
each port, and checks that requests to other sets are answered within 40
cycles while a mark stands (commit e90ac49). On 32 hand-made RTL copies,
each with the compare inverted for one entry and port, ``+test=hazards``
fails on every one. Run ``signoff-compact-bench-eb84263`` (``--only
lock,design,bench,coverage,mutants,gatesim,power,goals,rebuilt --record``)
then caught survivor 94 (27 of 30, 17 of 20 in control logic) and passed
every check it ran but the die-area goal, which had no figure because the
placement check that measures it was left out::

    PASS  mutants      2 of 2 items passed, 1299 s
    SIGNOFF FAIL nador_l1d_compact (not signed off): 8 passed; failed: goals; not applicable: record; ...

Unchecked
---------

- The victim choice bound is stated by its argument, not as a cycle count,
  and the bench bounds (200 and 360 cycles to the marked miss's request,
  5,040 to every response of the set) are about twice the worst seen.
- Hits to a marked set wait as long as the mark stands; the cost was not
  measured.
- The reject fix is caught only by the four-state run of a netlist, not of
  the RTL.
