Releases 1.0 and 1.1 rebuilt after the stages were shared
=========================================================

The compact derivative runs the layout stages after the floorplan with a
build folder and settings of its own. To share them, the stage scripts in
``flow/`` now take the build folder from ``FLOW_BUILD`` and a level's
settings from ``FLOW_SETTINGS``, the macro sizes are found by query, the
pair channel, input register lead, ECO aims and model settings became
level settings with release 1.0's values as defaults, the ECO can time with
a reference extraction, and synthesis keeps the idle bus gates when asked.
None of this may change release 1.0 or release 1.1.

Run
---

``make views eco1-views`` ran in three clean clones with empty build
folders: at commit d79cf12, after the stage scripts took the build folder
and settings; at commit 2c73d60, after the ECO stage took the reference
extraction; and at commit 84b8208, after the ECO stage took the port buffer
repair. All three gave the checksums of the release 1.1 record
(runs/2026-12-22-release-1.1.rst) on every file that it lists:

==============================  ================
File                            SHA-256, first 16
==============================  ================
v1.0 ``nador_l1d.gds``          0f21ed3de5022e75
v1.0 ``nador_l1d.def``          337b3ebb19f26efa
v1.0 ``nador_l1d.v``            21ead4415ff9d51e
v1.0 ``nador_l1d_pg.v``         d83e2983e719f5b5
v1.0 ``nador_l1d.spef``         b5460faff4851e17
ECO 1 ``nador_l1d.gds``         2e75ed8b11904706
ECO 1 ``nador_l1d.def``         191b8faced51e479
ECO 1 ``nador_l1d.v``           2814cc52205b0caa
ECO 1 ``nador_l1d_pg.v``        4a49f809fe12d61c
ECO 1 ``nador_l1d.spef``        e384931cae54771e
==============================  ================

The abstracts, constraints and timing models of both levels equal the
committed ones below their first line. That line names the last commit
that changed their sources, which is now 84e8704, so the ten committed
views were replaced by those of the 84b8208 build, and sign-off's rebuilt
check holds them again. The released files at commits b4005f3 and b1d2057
are unchanged in the history.

What was not run
----------------

The sign-off of ``nador_l1d`` and ``nador_l1d_eco1`` was not run again on
these builds. Their layouts, netlists and parasitics are byte for byte
those of the release 1.1 run, which passed.
