Scan shift simulation
=====================

``make scan-shift`` flushes the sixteen scan chains of a stitched netlist. It
reads the placed netlist by default. With ``CHECK_STAGE=cts`` it reads the
clock-tree DEF, from which OpenROAD writes a netlist without taps, and
``CHECK_NETLIST`` names any other netlist, such as the routed one.

The script traces each chain back from ``scan_out[k]`` through buffers,
inverters and SDFH flops to ``scan_in[k]``. It expects sixteen chains of equal
length, cut in order from the netlist's scan flops, so chain k holds
floor((k+1)N/16) - floor(kN/16) of the N flops. Each flop inverts through QN,
and so does each inverter on a chain. The simulator then runs the netlist
four-state from X with the kit's cell models (fill and taps as empty cells) and
the project's RAM models,
``scan_en`` high and a 10 ns clock. Each chain gets a lone one and a lone zero
at an offset of its own number, then random bits, for its length plus 256
cycles. Every bit that leaves ``scan_out`` after the chain's length is
compared with the bit shifted in.

Results
-------

============================================  =======  =============  ============  ======  ========
Netlist                                       Flops    Chain lengths  Bits checked  Result  Run time
============================================  =======  =============  ============  ======  ========
Placed, ``build/place`` (RTL of bc3325b)      10,202   637 and 638    4,102         PASS    6 s
Clock tree, ``build/cts`` DEF of 16:10 UTC    10,202   637 and 638    4,102         PASS    14 s
Routed, ``build/final`` netlist of 16:18 UTC  10,202   637 and 638    4,102         PASS    9 s
============================================  =======  =============  ============  ======  ========

The placed netlist was written at 15:20 UTC. Its registers (such as the tag
writer's ``w4_row``) are those of the RTL of commit bc3325b, but the build does
not record its commit. The clock-tree run includes writing its netlist from
the DEF (65,406 components). The routed netlist holds 161,592 instances with
its fill. From the placed run::

    chain 0: length 637, inverting, first known output at cycle 636, 257 bits checked, 0 wrong
    chain 1: length 638, not inverting, first known output at cycle 637, 256 bits checked, 0 wrong
    SCAN SHIFT PASS: 16 chains
    scan_shift: PASS: 16 chains, 10202 flops, 4102 bits checked, 5 s

Bad inputs
----------

Three copies of the placed netlist were each given one fault at flops 100
and 101 of chain 5 (``u_tag_writer.w4_row[242]`` and
``u_tag_writer.w3_new_row[146]``). Every run exited 1.

=============================================  ================================================  ==========================================
Fault planted                                  Trace                                             Simulation
=============================================  ================================================  ==========================================
SI pins of the two flops swapped               ``chain 5 has 636 flops, expected 637``,          ``chain 5: 152 of 257 bits wrong``
                                               ``1 scan flops are on no chain``
SI of flop 101 tied low                        ``chain 5: tied to 1'b0, 536 flops from           ``chain 5: 135 of 257 bits wrong``
                                               scan_out``, ``101 scan flops are on no chain``
SE of flop 101 tied low                        passes                                            ``chain 5: 257 of 257 bits wrong``
                                                                                                 (``scan_out`` stays unknown)
=============================================  ================================================  ==========================================

The last fault shows what the simulation adds to the trace. A netlist with a
malformed instance stopped the reader (``expected '.', found '_007848_'``),
and a run without the simulator command failed at once.

Cell models
-----------

The kit ships RVT models only, so the check copies them into its build folder
for each threshold, renamed. The copies delay register outputs by 10 ps,
because with zero-delay cells a flop on a deeper clock branch could take its
neighbour's new value at the same edge. On the clock-tree netlist a run
without that delay also passed, so the hazard has not been seen here.

Not checked
-----------

- Capture (``scan_en`` low between shifts) and timing. The simulation has no
  delays, and shift timing is sign-off's.
- The chain order by location, which the floorplan check holds.
