Time of the sign-off timing audit
=================================

The failed run
--------------

A clean-checkout ``make signoff`` of commit e0c966a on another machine, with
an empty build folder and an empty home folder, ended in SIGNOFF FAIL after
121 minutes. Its timing audit at func SS
(``build/signoff/full/timing/func/SS/audit.tsv``) reached its 60-minute
time-out with 198 of the 747 ports through its second census, so ``clocks``,
``sdc``, ``constrained`` and ``exceptions`` could not run, and ``record``
then missed three figures. Every other check passed, the fourteen faults
included. Earlier runs on this machine had come close: run signoff-f6da2ee
finished ``clocks`` 3,377 s into its run, and run 2026-12-20-route timed out
the same way.

What the audit does
-------------------

One OpenROAD session a mode, at SS, reads the layout and the SDC and takes a
census of what is timed, once before the path exceptions are replayed and
once after. For each port but the clock it asks the timer for the paths from
(or to) that port alone, with ``find_timing_paths -path_delay min_max -from
PORT``. A full run traces each input bit on its own (only an early run groups
the bits of a bus), so each census makes 394 searches from inputs and 360 to
outputs, and there are two censuses in each of the two modes.

Measured
--------

A session outside sign-off loaded the same layout, parasitics and SDC at
func SS and timed single searches, with one thread:

====================================  ===========
Search                                Time
====================================  ===========
From a data bit (six bits tried)      3.0 to 4.5 s
From a valid, ``l2_req_ready``        5.4 to 11.4 s
From ``rst_n``, ``scan_en``           4.7 s, 3.3 s
To an output (five tried)             under 0.01 s
====================================  ===========

A search from a data bit that reaches four flops takes as long as one from
``rst_n``, which reaches most of the design: each search from an input
repeats the timer's arrival search over the whole graph, whatever the port's
fan-out. 394 inputs at about 4 s make about 27 minutes a census, before the
session's other work. ``signoff run --only clocks`` on this session's
rebuilt v1.0 layout, with other jobs on the machine, started the func SS
audit at 11:53 and had traced all 747 ports that have paths in its first census by 12:32, 39
minutes later; its time-out at 60 minutes fell in the second census.

Cause
-----

The closing notes of the sign-off command name one known cause of a search
that never ends: an input that gates or selects the clock ahead of the port
budgets' reference pin. That is not the case here. Every search ended, in
seconds, and the audit session already counts such an input from the
clock's edge. The reference register at func SS is
``u_tag_writer.w3_new_row[200]``. The time is that of the command's own
search, one full arrival search for each input bit, twice a mode, on a flat
layout of 57,000 cells, so no constraint was changed.

Fix
---

Both sign-off configurations set ``patience = 3``, which triples every
time-out of the command, with the measured durations as the reason. The
audit then has 180 minutes.

Result
------

``signoff run signoff/nador_l1d.toml`` at commit c926cd2, on the same
rebuilt v1.0 layout, ran beside the ECO 1 sign-off with other jobs on the
machine. Its audits took 101 minutes (func) and 90 minutes (shift) against
the 180-minute time-out, and the run gave SIGNOFF PASS with 31 checks
passed and the 24 recorded figures within their bars::

    PASS  clocks       10 of 10 items passed, 7050 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS nador_l1d: 31 passed; not applicable: frozen, antenna, levels

The clocks-only run of the morning, with the old time-out, ended::

    ERROR clocks       0 of 1 items passed, 4120 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The audit's time grows with the load on the machine: 39 minutes for a
census in the morning, about 55 in the side-by-side run. A machine that is
much slower or more loaded can still exceed three hours, so the margin is
about 1.8 times the time seen here.
