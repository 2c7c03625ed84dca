=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each fault below was shown by a
failing case and is fixed in the specification. A second round of cases, R16 to R18, came from reading the plan against the
requirements after the first round. The last column names the bench run, script or flow run that covers the finding. The column
"seen to fail" records the broken copy of the RTL on which that check was seen to fail, where it has been done.

========  ========  ==================================================  ==============================================  ============================  ==================
finding   severity  failing case                                        fix                                             covered by                    seen to fail
========  ========  ==================================================  ==============================================  ============================  ==================
R1        serious   Regions back to back: the second region's seeds     One event record per event parity holds seed    ``test=workload``,            pending
                    overwrite the single centroid table, seed count     positions, seed count, flags and the            back-to-back phase with
                    and flags while the first still iterates.           configuration copy. The table is loaded from    different seed counts
                                                                        it at the first pass, and final-pass results
                                                                        go to the output, not the table.
R2        serious   With both events busy, a third region's first       The loader accepts a first beat only when an    ``test=workload``,            pending
                    rows enter the row buffer with no free state.       event is free.                                  three or more regions
                                                                                                                        queued
R3        serious   At quarter load a bypass register still holds a     Each bypass register has a valid bit cleared     ``test=quarter``,             pending
                    seed's sum of the previous pass, and the first      at every pass start, and its tag holds the      record by record
                    access of the next pass adds onto it.               event parity.
R4        serious   Taking the first candidates by seed number drops    Candidates follow a fixed order of the 25       ``test=workload``;            pending
                    a seed from its own tower's list on a dense         offsets, nearest first, so a seed is the first  ``test=border`` (crowded
                    lattice.                                            candidate of its own tower.                     case)
R5        serious   Two adjacent towers that both saturate give no      A seed exceeds its earlier neighbours and at    ``test=border`` (plateau and  pending
                    seed with a strict maximum and two touching seeds   least equals its later ones.                    saturation cases)
                    with a non-strict one.
R6        serious   A configuration write while regions are in          The configuration copy is taken on a region's   ``test=apb``                  pending
                    flight gives a region a mix of old and new          first beat and kept in its event record.
                    values.
R7        serious   ``rst_n`` low with no traffic: closed unit gates    Every clock gate is held open while the reset   ``test=reset_core``,          pending
                    hide the reset from gated flops.                    pipeline is asserted.                           ``test=reset_min``; the
                                                                                                                        four-state reset simulation
R8        serious   Toggle handshakes reset on one side only lose the   Both ends of each crossing are reset by either  ``test=reset_core``,          pending
                    configuration or send a false transfer.             reset; after release every register is sent     ``test=reset_apb``
                                                                        once and ``tower_ready`` waits for it.
R9        serious   An isolated seed's only candidate with a large      Weights are taken relative to the nearest       ``test=sharpness``            pending
                    ``SHARPNESS``: the weight underflows and the        candidate, whose weight is exactly 1.
                    normalization divides zero by zero.
R10       serious   57,000 cells and 12% for scan on the first          The outline is set from trial synthesis with    trial synthesis and           not applicable
                    outline start at 62 to 67% utilization, not 54%.    scan flops.                                     floorplan run; floorplan
                                                                                                                        check in CI
R11       serious   The macros' Liberty clock energy comes on top of    Macro clocks are gated by their access          whole sign-off run,           not applicable
                    the stated macro power, so the drop budget rests    enables, straps are added on M7, and the M8     ``ir`` check
                    on half the real current.                           and M9 mesh is sized for the real current.
R12       serious   The insertion budget leaves out the trunk to        Unit gates stand in the trunk in place of       trial clock tree; insertion   not applicable
                    sinks 200 um east and large leaf groups.            buffers, leaf groups are kept small, clock      and skew script
                                                                        cells are swapped to SLVT after the tree.
R13       minor     At quarter load most towers still have a            Per-tower lane registers load only for a        quarter-load power ratio      not applicable
                    candidate, and the front end runs every beat.       tower with a candidate; the ratio is budgeted   script
                                                                        unit by unit.
R14       minor     The size key lets a netlist three times the plan    None. The key is a ceiling at twice the         trial synthesis record        not applicable
                    pass.                                               planned size. ``CANDIDATES`` is set to come
                                                                        nearest 50,000 cells as placed.
R15       minor     A mean interval hides intervals of 400 and 560      The bench prints the largest interval of the    ``test=workload``             pending
                    cycles.                                             back-to-back phase.
R16       serious   A long output stall while the next region is        The output stalls the reducer, adder tree and   ``test=stalls`` (long stall   pending
                    loaded: its first reduce enters the dividers that   dividers together; a region's first reduce      at a region's end)
                    still hold the previous region's records.           waits until they have left the dividers.
R17       serious   A core reset alone in mid-region, or one dropped    ``tower_last`` always ends a region, missing    ``test=stalls`` (framing      pending
                    beat, shifts the framing of every later region.     beats are zero, extra beats are dropped up to   cases); ``test=reset_core``
                                                                        ``tower_last``, and both are flagged.
R18       serious   A zero-sum seed in the final pass takes its         The reducer carries the seed's centroid with    ``test=sharpness`` (equal     pending
                    position from a table that the next region has      its sums, and the record uses that copy.        sharing of energy 1)
                    already reloaded.
========  ========  ==================================================  ==============================================  ============================  ==================
