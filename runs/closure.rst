Closure pass
============

The first full pass ("final 95561f4", ``runs/signoff_clean.rst``) gave
SIGNOFF OPEN with antenna, electrical and slack open, and the project's
clock figures missed at ``ss_100C_1v60``. This record covers the changes
made against each class of miss, the trials that decided them, and the run
of ``make signoff`` from a clean checkout in one piece that followed.

Changes
-------

============================== ============================================ ============================================
class                          cause found                                  change
============================== ============================================ ============================================
setup at ss in ``func``        The hit store's ``extend`` flag selected     ``extend`` selects the valid bit by the
(-0.193 ns, 154 endpoints)     ``bucket_valid`` by the merged bucket, a     registered bucket, equal whenever ``extend``
                               64:1 select (4.92 ns of cells) in series     is true (RTL, ``ef99849``)
                               with the merge path
setup lost between placement   ``setRC.tcl`` gives 65% of the extracted     wire and layer RC fitted to extraction
and routing (1.3 ns)           resistance and 80% of the capacitance        (``flow/wire_rc.tcl``,
                                                                            ``runs/estimates.rst``)
shift hold at tt and ff        no stage timed the shift constraints         shift hold repaired at ss, tt and ff on
                                                                            extracted parasitics (``5_4_eco_final``)
electrical (119 slew and 13    diodes and reroutes after the last design    a last ECO round on parasitics extracted
capacitance pins at ss)        repair, which sized new nets without         after the antenna rounds (``5_4_eco_final``)
                               parasitics
SRAM inputs and read capture   inputs held to 1.5 ns, checks not derated,   inputs to 0.5 ns, setup checks derated,
                               port-1 capture registers far from the macro  capture cells placed by script
                                                                            (``flow/global_place.tcl``)
clock insertion and skew at ss trunk runs on met1 and met2                  tap delays chosen again on the final
                               (``runs/clock_layers.rst``)                  parasitics (``5_4_eco_final``)
============================== ============================================ ============================================

Trials
------

Each trial ran a changed stage on a copy of a database of "final 95561f4"
before the clean run, and each of the first four found a fault that the
clean run would otherwise have met.

- Capture placement from the floorplan of "final 95561f4": the first
  version stacked the cells without regard to tap cells, and detailed
  placement stopped on 608 overlaps (DPL-0033). The cells are now placed
  in the free stretches of the rows and released before legalization. The
  clk_core reach leaves no rows in front of the right part of W1's
  ``dout0`` pins, so those registers lie up to 252 um from their pins, of
  which 189 um lie beyond the rows.
- A shift hold stage after the tree (``4_3_shift_hold``) repaired 148
  endpoints with 375 buffers. Seven of them (8.4 ns) sat on a clk_hit to
  clk_core FIFO crossing, and global-route timing then read -1.86 ns on
  that 10 ns bound and -26.65 ns on a binner path, with 840 of overflow.
  The stage was removed.
- ``set_timing_derate -cell_check -early 0.90`` on the SRAM failed
  ``signoff``'s sdc check (the derate helps), so hold checks keep the
  view's values.
- The last ECO round (``5_4_eco_final``) on the final layout of "final
  95561f4": its shift session found 86 endpoints and inserted 39 buffers;
  its functional repair found 1,478 slew and 176 capacitance violations on
  the extracted parasitics, resized 1,277 cells and inserted 207 buffers,
  and brought its own setup at ss from -0.193 to +0.002 ns. Its routing
  stopped on a pin whose escaped name the retry could not find (DRT-1231);
  the lookup was fixed and not run again before the clean run.

Clean run of the closure flow
-----------------------------

``make signoff`` was started from a clean checkout at ``faa0829``. The
checkout was moved to ``c0263d8`` before stage ``5_1`` began, a commit that
changes only ``flow/global_route.tcl`` (no setup repair on global-route
estimates) and documents, so every stage ran on the inputs of ``c0263d8``.
The run was stopped in ``5_1`` for time and has no final layout.

============================ ===================================== =====================================
figure                       final 95561f4 (clean checkout         closure run (``c0263d8``)
                             ``7759872`` up to ``5_2``)
============================ ===================================== =====================================
logic cells                  98,406                                98,443
setup at placement, ss       -0.330 ns, -1.967 ns TNS (platform    -0.486 ns, -1.608 ns TNS (fitted
                             estimates, ideal clocks)              estimates, ideal clocks)
HPWL after legalization      5,030,236 um                          5,130,496 um
tree balance, ss             3.037 to 3.374 ns                     3.111 to 3.477 ns (fitted clock RC)
setup after the tree, ss     -0.128 ns, -0.142 ns TNS              -0.314 ns, -0.577 ns TNS
global route overflow        0                                     842 (met3 281, met4 458)
global route wirelength      8,282,325 um                          8,767,008 um
``5_1`` run time             344 s                                 stopped after 75 min, in the
                                                                   incremental route that follows the
                                                                   first antenna iteration (6,206
                                                                   diodes)
============================ ===================================== =====================================

The overflow lies in the centre channel and the column gap, on the nets of
the binner, the gather and the hand-over sums. Compared with the first full
pass, the closure placement adds the fixed capture cells in front of the
port-0 pins, which face the centre channel, buffers on the SRAM inputs for
the 0.5 ns limit, and the repairs on the fitted estimates. Which of these
fills the channel was not separated. With overflow left, every incremental
route of the antenna iterations runs the congestion iterations again, and
the first one had not ended after an hour. The next run must start from a
routable placement: the capture cells and the SRAM input buffers need room
that the centre channel keeps free for through routes.
