..
   ---------------------------------------------------------------------------
   r28_fields_eco.rst : the pool's descriptor-field ECO on spare cells
   ---------------------------------------------------------------------------

=====================================================
R28 Descriptor-field ECO of the pool on spare cells
=====================================================

1. Runs
=======

Findings X1 and X2 of run R27 are fixed in the pool alone. Release 1.3 was
rebuilt from its unchanged RTL and scripts (``make all`` at commit
005a7bd), and the ECO stage
``flow/tdec_pool/fields_eco.tcl`` was run on the pool's final database.
Each layout of the ECO was signed off with ``signoff/tdec_pool_eco.toml``,
the patched RTL's netlist as ``files.synth`` and the partition's derived
power entry of 32.230 mW. The runs, in order:

- a first ECO of 21 spare cells (commit 08dc7ef), signed off without the
  partition's power entry;
- the same ECO with its flop's reset and scan enable taken from lightly
  loaded branches;
- the ECO of 22 cells after the field cases had found a fault in the
  first patch (commit dc9342f), signed off in full, with ``make fields``
  and ``make fields-netlist`` on its RTL and netlist.

2. First ECO
============

The first patch discarded a beat when ``expect_header ? beat_empty :
discarding`` held, and its layout took 21 spare cells. Sign-off passed its
frozen, equivalence, RTL and slack checks, and failed one electrical item
in every mode and corner:

::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst load_slew8309/X 9 (at most 8)
   fail clock_tree: 1 changes: spare_g06_flop_0 (was on spare_g06_tielo_1.L_LO, is on clkbuf_leaf_163_clock_hub_net_0.X)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=55

The flop's reset had been taken from the reset pin of ``write_valid``, whose
buffer drove eight pins already. The script now takes each of the flop's
clock, reset and scan enable from the branch of the same tree within 60 um
of ``write_valid`` that has the fewest loads (4, 5 and 3 loads), and stops
if none has room. The clock tree change is the flop joining a leaf, which
the ``[frozen]`` table allows for that one flop with its reason. Of the 55
nets routed again, 52 were the fix's and 3 (``net1910``, ``net5600`` and
``u_descriptor_store.bank0_rdata[3]``) were neighbours that the router
ripped up to clear the violations that the new wires made at first.

The field cases then showed that the first patch fails count_zero_blocks
(run R27, section 5): while a descriptor is dropped the fill side still
expects a header, so the beat after a C = 0 header was judged as a header
again. The patch and the script now discard on
``discarding || (expect_header && beat_empty)``, which the script builds
as ``keep = !(discarding | (expect_header & empty))`` from the complement
of ``expect_header`` that its flop holds.

3. The ECO
==========

The ECO takes 22 spare cells of eight groups, each the nearest free one of
its kind to the centre of the registers that its part changes. The
following lines are from the ECO stage's log and its timing reports
through the new nets:

::

   fields_eco: flop clock from clknet_leaf_163_clock_hub_net_0, 4 loads
   fields_eco: flop reset from net3676, 5 loads
   fields_eco: flop scan_en from net3317, 3 loads
   fields_eco: hold      on spare_g50_nor2_0       201.0 um from the store anchor
   fields_eco: flop      on spare_g06_flop_0       21.3 um from the store anchor
   fields_eco: 22 spare cells used, 53 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   Startpoint: u_stream_intake.u_desc_fifo.read_ptr[1]$_DFFE_PN0P_
   Endpoint: u_descriptor_store.fill_bank$_DFFE_PN0P_
               3.605   slack (MET)
   Startpoint: spare_g06_flop_0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: spare_g06_flop_0 (rising edge-triggered flip-flop clocked by clk)
               0.322   slack (MET)

Sign-off counts 58 nets routed again: the fix's 53 and five neighbours
that the router ripped up to clear the five violations that the new wires
made at first (``net1910``, ``net5722``,
``u_descriptor_store.bank0_rdata[3]``,
``u_mbist_controller.u_desc_march.write_data[28]`` and
``u_scheduler.block_index[4]``), within the goal of 61.

Greedy choice in the order of the script's table gives the budget part the
NOR2 cells of the groups between the two anchors first, so the store part's
last NOR2 lies 201 um away. The setup slack through the fix (+3.605 ns)
leaves that unimportant, and the order was kept.

A first full sign-off of this layout passed every check but two that it
could not judge: LVS, which wants the partition signed off in the same
build first (``make signoff`` runs it first), and the record, which had no
rows for ``tdec_pool_eco`` yet. With the partition signed off, a run with
``--record`` ended ``SIGNOFF PASS tdec_pool_eco: 31 passed; not
applicable: rebuilt, faults, record`` and wrote the ECO's 19 rows of
``runs/signoff.csv``. The figures that sign-off gives are in the release
record R29, which ran all three configurations in one clean run. ``make fields`` on the patched RTL and ``make fields-netlist`` on the
ECO's netlist each gave 13 passed and the four size cases of findings X3
and X4 open; the X1 and X2 cases fail on release 1.3's RTL and on its
netlist (``make fields-findings``).

The floorplan check of the ECO's pool (``make check-floorplan-eco``) leaves
out the spares whose output drives a net and wants exactly the 22 that the
fix's design takes; it passed with 698 spare cells left, and failed as it
must when told to expect 21 (``22 spare cells used by fixes, the fix's
design takes 21``).

4. Not done
===========

The spare choice is greedy and was not compared with an assignment that
minimises the longest wire. The fix of X3 and X4 was not attempted: a range
check of K would take an estimated 15 gates next to the scheduler, but
dropping the block with its LLR beats needs a path through the scheduler
and the LLR crossbar, which was judged beyond the spare cells from the RTL
and not tried.
