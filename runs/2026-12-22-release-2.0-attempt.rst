Release 2.0, first attempt
==========================

Commit 5bf57e5 was cloned into an empty folder, and ``make signoff
SIGNOFF_ARGS=--release`` ran in it with an empty build folder and an empty
home folder, from 10:45:52 UTC on 2026-12-22. It did not give a release.

What ran
--------

``make signoff`` at 5bf57e5 built the v1.0 and compact layouts side by side
(``make -j 2 views compact-views``), then ECO 1 on v1.0's routed database,
then idle power of the three layouts, and started the three sign-offs side
by side with four jobs each at 11:06:45. The builds and idle power took
20.9 minutes.

The rebuilt GDS files have the SHA-256 sums of the release 1.1 record for
v1.0 (``0f21ed3de502...``) and ECO 1 (``2e75ed8b1190...``), so building the
two layouts side by side changed neither. The compact layout's files:

============================  ================================================================
File                          SHA-256
============================  ================================================================
``nador_l1d.gds``             2feba6748ffe9d1554d4dd70f849e538798ad1152b1183606376f3d490ec1715
``nador_l1d.def``             3abd79f34a24df4468e98c3cd44cd498a1dd4269a4a8451771aa8785d0db396b
``nador_l1d.v``               6fef70a89d44427f66981cab188cb3dec62ff3c26cb19a749d602e0d27d206f0
``nador_l1d.spef``            8a228988ba9a21be617047feeb5b0ad40da0dd8981beac61c4b7a9d0e5305e89
============================  ================================================================

Memory
------

A sampler read ``free -m`` every 20 s. The machine has 47 GB and no swap.
Before the sign-offs, the two layouts side by side used at most 4.5 GB.
With the three sign-offs running, each sign-off's own process held about
9.1 to 9.7 GB for most of its run, and the tools it starts 2 to 4 GB each.
Use rose to 45.7 GB (2.6 GB available) at 11:20:33, and at about 11:20:41
the kernel killed ECO 1's sign-off process (9.7 GB resident)::

    make[1]: *** [eco/eco.mk:65: signoff-eco1] Killed

v1.0's sign-off, which this release would only have repeated, was stopped
by hand at 11:28 to free the machine for the compact run. The compact
sign-off ran to its end at 12:04 with the release bars (run
``release-compact-5bf57e5``, 57 minutes), and failed only the faults check
(run 2026-12-22-compact-signoff).

Changes after it
----------------

- ``make signoff`` runs at most two sign-offs side by side, in two lines of
  work: v1.0, then the compact derivative and its checks; ECO 1, then its
  checks, then v1.0's once v1.0's sign-off has ended (commit fabc01b). No
  run of the new schedule has been made. From the durations of earlier runs
  at four jobs (v1.0 146 minutes and ECO 1 157 minutes in run table rows
  signoff-v10-c926cd2 and signoff-eco1-c926cd2, the compact level 57 minutes
  here) it should end in about four hours, but that is an estimate, not a
  measurement.
- The compact level's model and abstract faults keep make from remaking
  their planted files (commit e7b5a1f).
