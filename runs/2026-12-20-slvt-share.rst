SLVT share
==========

``make slvt-share`` counts the cells of a DEF by threshold
and holds the SLVT share to the specification's limit of 32% of cells. Cells
are the logic cells, clock gates, ties and buffers included. Macros, taps and
fillers have no threshold of their own and are left out, which makes the
share higher than a count over every component. The check fails when the DEF
has no single COMPONENTS section, when a component line cannot be read, or
when the count read differs from the count the section declares.

Results
-------

=========================================  ===========  ======  ======  ======  ======
DEF                                        Logic cells  RVT     LVT     SLVT    Result
=========================================  ===========  ======  ======  ======  ======
Placed, ``build/place`` (RTL of bc3325b)   52,365       2.2%    80.6%   17.2%   PASS
Clock tree, ``build/cts`` of 16:10 UTC     59,589       2.0%    85.5%   12.6%   PASS
Routed, ``build/final`` of 16:18 UTC       61,418       1.9%    80.9%   17.2%   PASS
=========================================  ===========  ======  ======  ======  ======

Each run takes about a second. The RVT cells are the 1,167 clock gates
(``ICGx1_ASAP7_75t_R``). The routed DEF also holds 100,155 tap, filler and
decap cells, which are left out by name (``TAPCELL*``, ``FILLER*``,
``DECAP*``). From the placed run::

    slvt_share: 58182 components: 52365 logic cells, 5798 tap and filler cells, 19 macros (...)
    slvt_share: PASS: SLVT is 17.2% of 52365 cells, limit 32%

The first placement record gives 19.8% for run outline-195. That run came
from earlier RTL (a2be5b7), and its count is not recorded, so the two figures
are not compared here.

Bad inputs
----------

===================================================================  =====================================================
Input                                                                Check output
===================================================================  =====================================================
Placed DEF with AO32x1, OA332x1, AO221x1, INVx1 and AO21x1 turned    ``FAIL: SLVT is 51.5% of 52365 cells, limit 32%``
from LVT to SLVT
An empty file                                                        ``FAIL: ... has no single COMPONENTS section``
===================================================================  =====================================================

Both exited 1.
