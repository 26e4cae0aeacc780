Partition placement
===================

Each run took the synthesized netlist through the project's stages
(floorplan, macros, pins, taps, power grid, scan swap, placement) with
``make place-partition`` on four threads. Timing is at SS with ideal clocks,
5% OCV, 10% on the macros' typical-only views and 28 ps of setup uncertainty.

======  ============================  ===========  ==========  ==================
Run     Change                        Utilization  WNS (ps)    TNS (ps)
======  ============================  ===========  ==========  ==================
1       first real RTL                51.6%        -173.6      -162,353
2       repair settings               51.6%        -136.2      -165,984
3       RTL: log2 of totals in two    53.3%        -2.3        -18.5
        stages, registered clears
4       ``scan_en`` left to the flow  54%          -33.3       -22,903
5       latest RTL, same settings     53.5%        +1.3        0
======  ============================  ===========  ==========  ==================

Run 2
-----

The violations fell by module as follows (worst slack in ps)::

   u_cost                           2201   -136.2
   u_control                          50   -120.6
   u_symbol_engine                    18    -66.7
   u_code_builder                      2    -52.6
   g_bank[1].u_bank                  120    -38.4

Nearly every failing endpoint was a ``log_totals`` register of the cost unit:
the fixed-point log2 of a 25-bit total (leading-one detect, mantissa shift and
table) was done in one cycle after the total's mux. The cost unit was changed
to take the exponent in one cycle and the mantissa and table in the next, and
the control unit's clear and border writes were registered. Run 3 then missed
by 2.3 ps on the remaining log2 path.

Run 3 to run 5
--------------

With ``scan_en`` under case analysis in the flow, its 12,504 pins were never
buffered and the shift-mode slew reached 60 ns, so the flow's mode now leaves
``scan_en`` free with ten core cycles for its tree (``scan_en`` switches only
with the 10 ns shift clock; sign-off's modes hold it by case analysis). This
is an exception inside one clock that is used by the flow only and has no
proof yet. Run 5 used the RTL of commit a488899, whose partition units had
further timing fixes, with no change of settings.

Run 5 worst path: ``g_bank[3].u_bank/result_valid`` to
``u_control/next_pixel[2]``, +1.3 ps. ``scripts/check_floorplan.tcl`` passes
(53.5%, halos, pin edge, orientations, no plain flops, nothing above M6, SLVT
16.2% after placement). ``signoff run signoff/kwle_partition.toml --early``
gives SIGNOFF PARTIAL. Not run: clock tree, hold, routing, IR.
