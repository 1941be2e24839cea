..  --------------------------------------------------------------------
..  design_review.rst: review findings of the Blanco-TNR plan
..  --------------------------------------------------------------------

=============================
Blanco-TNR design review
=============================

1 Method
========

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. They worked concrete
cases through it (area and pins against the floorplan, timing budgets across
boundaries and corners, clocks, power and the design's own hazards) and
reported only faults that they could show with a failing case. A second
reading of the plan against the requirements added the cases R-1 to R-6.
The plan was fixed for each finding, and no requirement was eased. Later
findings of the project itself are numbered P-1 onward.

The plan of the two-lane derivative ``tnr_l2`` was reviewed in the same way
before its layout work. Its findings are DR-13 to DR-16, at the end of the
table, and each names the run or record that answers it. The plan of the
spare cells and the metal-only ECO of release 1.2 was reviewed once more
in the same way, and its findings are DR-17 to DR-21. The plan of the
metal-only change of release 1.3 was reviewed in the same way before the
change was made, and its findings are DR-22 to DR-25. The plan of release
1.4, the next base layers with the SRAM clocks gated, was reviewed in the
same way before its RTL was changed, and its findings are DR-26 to DR-29.
The plan of release 1.5, the 1.2 GHz grade ``tnr_1g2``, was reviewed in the
same way before its RTL and layout work, and its findings are DR-30 to
DR-34. Where the runs showed that a finding's own figures were wrong, the
table gives the measured figures. The plan of release 1.6, the tap fetch
within three cycles of the projected-coordinate register, was reviewed in
the same way, and its findings are DR-35 to DR-38. Release 1.6 is not
complete, and the table says which of them are open.

2 Findings
==========

Each finding is listed below with its failing case, its severity, the fix and
the test or run that covers it. The bench runs are named by their plusargs
(``test=NAME``) and the layout runs by their record in runs/, or from
release 1.5 on by their run name.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With eight bursts outstanding and a 100 to 150 cycle round trip, a
       typical tile takes about 540 cycles, so lane use falls near 71% and a
       4K frame of large footprints misses 4K60.
     - high
     - The read master keeps up to 32 bursts outstanding and issues the next
       tiles' requests before their buffer is free (specification section
       6.8).
     - ``test=workload`` with a 150-cycle memory (lane_util_pct, goal at
       least 95); ``test=large_footprint`` reports its lane use.
   * - DR-2
     - A 2 degree roll maps the top-left tile wholly above the reference
       plane, and a 3-sample pan reads past two edges, so unsigned
       coordinates wrap.
     - high
     - Signed projection, footprints clamped to the plane, taps clamped to
       the footprint, and tiles outside, oversized or with bad w written
       unblended and counted (sections 6.3 and 6.4).
     - ``test=border`` against the model, with a memory model that fails any
       read outside the planes.
   * - DR-3
     - A 7-beat footprint row starting at byte 4032 of a page crosses a 4 KB
       boundary, which AXI4 forbids.
     - medium
     - A row that would cross is split into two bursts (section 6.8).
     - Bench assertion on every AR and AW; ``test=border`` uses a stride and
       bases that make rows cross.
   * - DR-4
     - If the link partner reports motion from the previous frame to the
       current one, the fit returns the inverse map.
     - low
     - The pair's fields, frames and sample-centre convention are fixed
       (section 4.1).
     - ``test=translation`` checks the words and the output for a known
       (+3, -2) shift.
   * - DR-5
     - A core reset during the warp leaves the fit engine's flops behind a
       closed clock gate with stale values.
     - high
     - Every clock gate is open while its unit is in reset, and the reset
       registers and the valid and ready registers at the ports are on
       ungated clocks (section 8.2).
     - ``test=core_reset`` followed by a whole frame against the model;
       sign-off's gate-level runs of the bench on the synthesized and final
       netlists from random starts, and the four-state reset check of the
       RTL and the final netlist (``make reset-known``), in
       runs/first_pass.rst.
   * - DR-6
     - With the core in reset and the register domain running, a START is
       answered OKAY and lost, and a one-cfg_clk-cycle START is seen twice
       by the core.
     - high
     - The AXI4-Lite readies are low while the core is in reset and one
       cfg_clk cycle after. START is a pulse that the core takes once by its
       edge.
     - ``test=core_reset`` (traffic in flight, an access in the first cycle
       after) and ``test=registers`` (START during a frame).
   * - DR-7
     - The NoC and the link partner leave reset before the block's pipelined
       reset acts, so an AR accepted in between is forgotten.
     - medium
     - Port valid and ready registers take the port reset directly, and the
       minimum reset widths are stated (section 8.2).
     - ``test=core_reset`` and ``test=cfg_reset`` with minimum-width pulses,
       an AW accepted and W beats pending; a bench assertion that no valid
       is high while its port's reset is low.
   * - DR-8
     - A frame with no pairs has no ``corr_last``, and with 3 pairs or a
       collinear list the fit never ends.
     - high
     - ``corr_empty``, draws capped at four times the hypothesis count, and
       a failed fit written unblended with FIT_FAIL (section 5.1).
     - ``test=pairs``: 0, 3 and 4 pairs, 512 collinear pairs, duplicates
       and more than 512 pairs.
   * - DR-9
     - A register-domain reset in mid-frame makes the lanes blend the rest
       of the frame with default parameters.
     - medium
     - Every frame parameter is copied into the core domain at START
       (section 7).
     - ``test=cfg_reset``: a register-domain reset and a curve write in
       mid-frame, output against the model.
   * - DR-10
     - An outline sized from a plain-flop netlist grows from 52% to about
       55% once the flops become scan flops.
     - high
     - Utilization is measured on the placed scan-mapped design, and the
       outline is sized from it.
     - The floorplan check in CI, and the placed (51.91%) and final
       (54.17%) utilization of the frozen outline in runs/first_pass.rst.
   * - DR-11
     - The two store SRAMs do not fit stacked below the notch, and the
       region left beside them is too small for the scorer and generator.
     - medium
     - The fit engine takes the strip between the tile path and the notch,
       and the store SRAMs stand side by side under the notch.
     - Region densities and the congestion map of the placed design in
       runs/, and the final densities beside the placed ones in
       runs/first_pass.rst.
   * - DR-12
     - With 99 ps clock-to-output, 25 ps setup, 30 ps uncertainty and 5%
       derate, a stage has about 800 ps, not 880.
     - medium
     - Pipeline cuts are chosen against 800 ps.
     - Placed timing at the slow corner within 5% of the period, and
       sign-off's setup slack of +10.8 ps at SS on the routed design
       (runs/first_pass.rst).
   * - R-1
     - Nothing ties a pair list to its frame. A list sent during the fit
       overwrites pairs being scored, a START before ``corr_last`` fits a
       partial list, and after one ignored START every later frame is
       fitted with the previous frame's list.
     - high
     - ``corr_ready`` is low from ``corr_last`` until the fit that uses the
       list ends, a frame waits for a complete list, and CTRL.DISCARD drops
       the list of a skipped frame (sections 4.2 and 7).
     - ``test=list_sync``.
   * - R-2
     - Paths between clk and cfg_clk are timed with their port edges
       coincident, so skew between the two ports delivered by the SoC
       eats hold slack that the block never budgeted.
     - medium
     - The integration notes fix a maximum skew between the two clock
       ports, and the constraints add it to the setup and hold uncertainty
       of every path between the clocks.
     - The sign-off timing runs in ``func`` with the added uncertainty.
   * - R-3
     - A tile that starts while its later rows are still arriving needs
       fetch writes and lane reads in one bank in one cycle, and a current
       row marked ready shares its last word with the next row.
     - high
     - A tile starts only when its buffer is complete, and the read master
       hides the latency by issuing the next tiles' requests early and
       holding RREADY low while their buffer is busy (section 6.8). No bank
       is ever read and written in one tile.
     - ``test=workload`` (lane use), ``test=backpressure``.
   * - R-4
     - A legal 48x24 luma footprint can need 25x13 chroma positions, more
       than the 24x12 provided.
     - medium
     - The chroma footprint is bounded from its own projected corners and
       may be up to 28x14 positions (section 6.3), ten words a row, 140
       words in the two banks of a buffer.
     - ``test=large_footprint`` against the model.
   * - R-5
     - With LANES = 3 the third lane idles in the chroma pass, so a tile
       takes 299 cycles and lane use cannot pass 86%.
     - medium
     - Three lanes are not used (section 10). The RTL still elaborates at
       three.
     - The cell counts at LANES = 1, 2 and 3 in runs/.
   * - R-6
     - A START write can be accepted on the edge where the core's reset has
       already begun, and a held START would start an unrequested frame
       after the reset.
     - high
     - The register file drops its readies from ``rst_n`` itself, and the
       core's START detector follows the pulse during reset, so no START
       survives a core reset (section 8.2).
     - ``test=core_reset``.
   * - P-1
     - The cfg_clk tree has a twelfth of clk's registers and is built about
       110 ps shallower, so every path from the register file into the core
       needs that much hold delay at the fast corner (391 endpoints).
     - medium
     - Delay buffers at the cfg_clk root bring its mean register arrival to
       clk's (section 13).
     - The clock tree stage's report and sign-off's hold slack at FF
       (runs/first_pass.rst).
   * - P-2
     - ``m_axi_wr_wlast`` is unknown after reset, since its register loads
       only when a beat leaves the write queue.
     - low
     - The register is reset with the write master.
     - ``make reset-known`` on the RTL and the final netlist.
   * - P-3
     - The tap window selects from six entries and six samples with 3-bit
       codes. Before the first tile of a frame whose tiles are all
       unblended, unknown tap coordinates start a split and the bench hangs
       in four states, and the codes past the end leave unknown values that
       the equivalence proof cannot match.
     - medium
     - An idle window starts no split, and the unused codes read zero.
     - ``test=pairs`` in the four-state simulator and ``make equivalence``
       (runs/equivalence_placed.rst).
   * - DR-13
     - At two lanes a tile takes 384 cycles. The largest footprints (48x24
       luma, 28x14 CbCr) were counted as 376 read beats, but the current
       bank takes one word a cycle and a row's last beat can close three
       words, so the fill was put at about 446 port cycles and lane use on
       such tiles near 86%. The runs show that a blended tile reads at most
       362 beats in at most 394 port cycles, since a CbCr footprint is at
       most 25 positions (7 beats) wide and a third word closes only at a
       few row widths. Tiles of 355 beats measure 387 port cycles and
       88.82% lane use, set by the loop of DR-14 and not by the port.
     - medium
     - The fetch is counted in port cycles (specification section 10). A 4K
       frame of the largest footprints takes 7.20 ms, inside 8,333 us, so
       the fetch is not changed.
     - runs/l2_throughput.rst: the tile fetch bench's largest footprints at
       the worst offsets (88.82%), and the bench at LANES = 2 (workload
       99.57%, large footprint 98.05%).
   * - DR-14
     - The corner projection of the next tile starts only after the last
       read request of the tile before, so the loop of request, projection
       and round trip was put at about 390 cycles against a 384-cycle tile,
       with about 3% margin to the 95% bar. The workload measures 385.6
       cycles a tile and waits 1.6 cycles a tile, not about 6.
     - medium
     - Lane use at LANES = 2 was measured on the released RTL before the
       outline was fixed. At 99.57% the projection is not overlapped with
       the fetch.
     - runs/l2_throughput.rst: the bench at LANES = 2 (workload 99.57%,
       large footprint 98.05%).
   * - DR-15
     - The limits of ``tnr_l2`` have no outline goal, so its sign-off never
       judges its outline or its 52% sizing.
     - medium
     - The outline is sized from the derivative's own placement at its RTL
       freeze (541 rows of 4,078 sites, specification section 12.1), which
       placed at 51.81% when the outline was fixed. The final RTL places at
       51.71% in it. The bounding box is a goal on die_area_um2. The
       cell ceiling stays at twice the estimate, as for ``tnr``, because
       synthesis settings alone move the count by about half.
     - The die_area_um2 goal of 32,963 um2, judged by run
       signoff-1.1-tnr_l2 (32,962.2 um2). It stands in the locked limits of
       ``tnr_l2`` from release 1.2 on.
   * - DR-16
     - The tap window splits a group whose taps span more than three rows
       or two words. At two lanes a tile within the footprint limit never
       needs that, so in ``tnr_l2`` the split is logic that no legal input
       reaches, and mutants and coverage at two lanes predate the freeze.
       The runs bound this to planes of up to 2,448 rows, because the
       reciprocal's rounding adds to the row step. Above that height, up to
       the 4,096 rows that the specification allows, it rests on the
       model's random test.
     - medium
     - The compare of a lane with the group's count is built for LANES = 3
       alone (commit 2387132). The split was first built for three lanes
       alone too, and then again for two lanes and more (commit b43d97d),
       since the argument does not cover the taller planes. Its branches
       stay uncovered at two lanes, without an exclusion (specification
       section 11.4). The five reachable survivors at two lanes get their
       tests in an extra bench, because the testbench is locked.
     - runs/l2_split.rst (the argument and the model's test),
       runs/l2_mutants.rst and the two RTL changes. The mutant record holds
       both designs in three draws (the default and seeds 1 and 2) on the
       RTL of commit b43d97d, with the four runs of the extra bench
       ``tnr_extra_tb``, whose turned frame then ran within write_ahead and
       from release 1.2 runs as ``turn`` (runs/weak_points_1_2.rst). Every
       ``tnr_l2`` draw catches 29 of 30 mutants, and the ``tnr`` draws
       catch 28 or 29 of 30.
   * - DR-17
     - Tied spare flops fail the project's own scripts. The hand-off check
       passes ``check_setup -no_clock`` only on no output, and the timer
       lists every register clock pin without a clock, so about 100 spare
       flops fail it in both modes. The stitcher stops on a flop clocked
       from a tie, and the floorplan check counts spares in its chain and
       scan_en items.
     - high
     - The stitcher, the floorplan check and the hand-off check exempt a
       register only when its name starts with ``spare_`` and every input
       is on its own group's ties, and each prints the count exempted
       (specification section 12.5).
     - The floorplan check's bad layout ``flop_unchained``, the hand-off
       check's bad view set with a tied clock on a register that is no
       spare, and the stitcher's two bad databases (``make test-stitch``)
       all fail. Exempted counts: 106 and 121 spare flops
       (runs/release_1_2.rst).
   * - DR-18
     - The reach rule gives coverage, not capacity at the register file.
       A 30 um grid leaves one or two spare flops near a register word, the
       strip is walled off by the west bank column, and each new bit needs
       an inverter for Q, a reset gate and an enable mux as well.
     - high
     - The target is the capacity within 30 um of every register-file
       flop (four flops with that overhead and twelve further gates), from
       an 11 um column in the strip and a 14 um core grid, about 2% of the
       placed cell area. The share in the plan is corrected to that figure.
     - The floorplan check's capacity item per register word, and its bad
       layout ``spare_strip``, which takes out one strip group and leaves
       13 of 36 words short in ``tnr`` and 20 in ``tnr_l2``.
   * - DR-19
     - An ECO flop on the nearest leaf meets clock gating and the FF hold
       margin: the nearest leaf is usually another word's gated branch, and
       a new pin and its wire delay the sinks on the leaf, whose hold at FF
       was +5.6 to +5.9 ps, while a metal-only ECO can add no delay cell.
     - medium
     - An ECO flop takes the gated branch of the word that it joins, or an
       ungated branch with a recirculating mux of spares (AOI22 and
       inverter). The register file's endpoints keep 10.0 ps of hold at
       FF, which the ECO stage and the final stage hold in the flow.
     - runs/eco_hold_trial.rst (largest loss 8.53 ps on the release 1.2
       layout of ``tnr``, on a leaf that took five pins), and the path
       classes at FF of release 1.2, which report the worst register file
       hold against the reserve.
   * - DR-20
     - The GDS checksum cannot repeat, because the layout writer stamps
       the write time into the library and structure records.
     - medium
     - The GDS merge writes without time stamps. The DEF checksum is the
       test that an ECO's start is release 1.2's layout.
     - Two builds from clean clones give the same DEF and GDS checksums,
       recorded in runs/release_1_2.rst.
   * - DR-21
     - The first lead for the hand-off model's miss at FF was ruled out by
       the 1.1 data: the model's outputs arrive about 8 ps later than the
       netlist's at FF but about 2 ps earlier at SS, so the cause is not
       in proportion to the insertion delay, and the model already holds
       the derates.
     - medium
     - Each output group's gap is split into shift and spread at both
       corners, and the search starts with what differs between the FF and
       SS chip tops of the check.
     - runs/handoff_ff_model.rst and ``make check-handoff`` at SS and FF
       for both designs.
   * - DR-22
     - The change must cut or extend nets that are neither spare nor tie
       nets (the ``irq`` flop's D, the next state of the responses and of
       read data bits 0 and 8, a scan link and a register clock leaf), so a
       rule that lets it rewire only spares and their ties forbids it. A
       router that routes a touched net again takes it up to M7, and clock
       leaves run vertically on M5, so V4 and M5 shapes would change under
       a frozen check that holds them.
     - high
     - The nets that the change may cut or extend are named, every
       existing shape on V4 and above keeps its geometry, and only the new
       pieces of wire are routed, on M1 to M4 with V1 to V3, the clock
       branch included (specification section 15.3).
     - The frozen check of ``tnr_eco`` and ``tnr_l2_eco`` with layers V4 to
       M7 held, with nets_rerouted recorded, and the new sink's leaf timed
       at FF (run record "Metal-only change, release 1.3", section 5).
   * - DR-23
     - A mask bit in IRQ_ENABLE would share the clock gate that synthesis
       puts on that word, which opens on any write of it. With no mux of its
       own, a bit in lane 3 takes WDATA[31] when a byte written to lane 0
       is copied onto every lane, and if the gate's enable takes in
       WSTRB[0] it misses a write with WSTRB 1000.
     - high
     - MASK has its own recirculating mux, selected by a write of IRQ_MASK
       with WSTRB[0], and a reset term, on ``regs_clk`` or an ungated
       cfg_clk leaf. The gated branch of a word is not used (specification
       section 15.4).
     - The patched extra bench's ``test=mask_lanes``: writes of MASK and
       its neighbours with every WSTRB value and the byte copied onto every
       lane, with MASK and ``irq`` checked after each, and ``test=mask_irq``.
   * - DR-24
     - The 1.2 interface lets a driver write ones into reserved bits, so an
       all-ones write of IRQ_ENABLE would set a mask bit kept there and
       hold ``irq`` low for good, as the locked testbench's byte loop does.
       A driver that takes the whole of HW_CONFIG as LANES reads 0x101.
     - medium
     - MASK goes into a register of its own, IRQ_MASK at 0x80, the first
       unmapped address, where release 1.2 answers SLVERR. REVISION goes
       into HW_CONFIG[11:8], a field that 1.2 reserved, and the interface
       names it as the one difference that a 1.2 driver can see (Blanco-TNR
       ports and registers, section 4).
     - The patched extra bench's ``test=unmapped`` (SLVERR from 0x84 up),
       ``test=enable_ones`` (all ones into IRQ_ENABLE with ``irq``
       working) and ``test=revision``, and the patched locked bench's
       ``test=registers`` with IRQ_MASK's reset and access. The locked
       bench passes unchanged on the 1.2 configurations ``tnr`` and
       ``tnr_l2``.
   * - DR-25
     - The 10 ps hold reserve covers only register file endpoints, and the
       trial that sized it left the spare flop's data, scan pins and output
       unused. MASK reaches the ``irq`` flop through a spare gate on a path
       from cfg_clk to clk with 30 ps of hold uncertainty, a class of path
       that took 366 and 220 hold cells in release 1.2. The two new scan
       links and the new sink's leaf are covered by nothing, and none of
       these paths can take a delay cell.
     - medium
     - These paths are named in the hold budget and timed with the real
       wiring on copies of both 1.2 final databases at SS and FF before the
       change is fixed. MASK sits in the chain between two flops of its own
       leaf, and spare buffers and inverters near the ``irq`` flop are kept
       for the path between the clocks (specification section 15.5).
     - The ECO hold trial, with each new path's hold at FF before and after
       (run record "Metal-only change, release 1.3", section 5), and sign-off hold at FF in both
       modes on both layouts of the change.
   * - DR-26
     - The unit clock gate's ICGx1 cannot drive a macro clock pin. At the
       25 fF pin it gives 187 ps of slew and 94 ps of delay at TT, and
       291 ps and 144 ps at SS, above sign-off's clock pin bar, the tree's
       50 ps and the macros' 227 ps table limit, and the flow never
       resizes a clock gate.
     - high
     - Each SRAM wrapper instantiates the kit's ICGx8DC, chosen in the RTL
       (specification section 11.5).
     - Sign-off's electrical and clocks checks on both designs, and the
       slew and delay at each macro clock pin before and after (run record
       "Power of release 1.4", section 4).
   * - DR-27
     - With the macro pin balanced as in release 1.2, the gate's clock pin
       leads it by the gate's delay, and the gate's enable setup replaces
       the chip enable's. The enables come from the same decisions as the
       addresses, whose worst register-to-SRAM slack at SS was 77.3 and
       55.0 ps, so with ICGx1 they would end near -59 and -81 ps, and the
       raise loop, which timed only the macro's inputs, would not see it.
     - high
     - The gate of DR-26, the macro pin kept in its 1.2 place with the
       gate's clock pin hung earlier, and the raise loop timing each gate's
       enable beside the macro's inputs against the same 60 ps reserve
       (specification section 13).
     - The setup of every gate enable at SS and the register-to-macro hold
       at FF by class, before and after (run record "Power of release 1.4",
       section 4), and sign-off timing in both modes.
   * - DR-28
     - The 1.2 tree step hangs each macro clock pin on a copy of the
       nearest register leaf buffer below the pin's net. With the gate in
       the wrapper that net is the gate's output and drives nothing else,
       so no leaf is found and the stage stops, and a copy found elsewhere
       would drive the macro pin past its gate.
     - high
     - The tree step hangs the gate's clock pin on the leaf copy and
       leaves the macro pin on its gate alone, and stops otherwise. The
       floorplan check holds that every macro clock pin is driven by its
       own gate (specification section 13).
     - The floorplan check's item, which fails on the bad layout
       ``macro_on_leaf`` in ``make test-check-floorplan``, and the reset
       check (macro clocks known after reset) and scan shift check (every
       macro clock on every shift edge) on both 1.4 layouts.
   * - DR-29
     - One ``enable`` drove both the gate and the chip enable, so an enable
       made a stage early to meet the gate's setup would be a real read.
       A bank read in cycle n and stalled in cycle n + 1 would read the
       next address and lose the held word, which the tap window and the
       current-tile queue rely on.
     - medium
     - Each wrapper has a separate ``clock_enable`` for its gate, which may
       mark more cycles than the accesses, and ``enable`` stays exact. An
       assertion fails a cycle with ``enable`` high and ``clock_enable``
       low (specification section 11.5).
     - ``make test-sram-gates``, in which the assertion fails on a copy with
       one ``clock_enable`` tied low, and the locked bench's stall and
       back-pressure runs on the RTL and the netlists.
   * - DR-30
     - At 0.833 ns the tile bank inputs, the bank gate enables and the
       store gate enables were put at about -94, -78 and -6 ps. The tree
       step's raise clocks a macro earlier, which spends register-to-SRAM
       setup, and it raises nothing under 60 ps of input slack, so the
       banks needed a later clock and the step had no move for it. A later
       clock costs hold at FF against the macros' flat 50 ps hold. Run
       trial-1g2 measured the bank read address at -28.8 ps and the fill
       paths at +206.2 ps or more.
     - high
     - The tree step clocks a macro's gate later by up to three BUFx2
       delays where its inputs or gate enable still miss 10 ps. A step
       stands only while the paths out of the macro keep 60 ps at SS and
       the hold at FF of every input with less than 100 ps of setup stays
       over the hold margin (specification section 16.6). The read address
       also takes SLVT. The fill paths were not cut, because they keep
       over 200 ps at placement and over 120 ps after routing, and hold
       repair pads them.
     - Run trial-1g2 (register-to-bank setup by branch), the tree stage's
       list of delayed macros, and timing in both modes at every corner in
       run signoff-1.5-tnr_1g2.
   * - DR-31
     - A failing gate enable was to become a superset made a stage
       earlier. Such an enable cannot see the stall of its cycle, so in the
       back-pressure run a macro clock edge comes without an access, the
       wrappers' edge assertion of release 1.4 fires and the locked bench
       fails. Each extra edge also costs 2.70 pJ, about 1.0 mW for the
       banks of the current pass and 5.9 mW for an enable taken from the
       unit's busy signal, against the 38 mW goal.
     - high
     - No superset enable is used. The gate enables met with SLVT and
       repair, 57.8 ps at worst on the tile banks in run
       signoff-1.5-tnr_1g2, and every wrapper keeps its exact enable and its
       assertion of release 1.4 (specification section 11.5).
     - The locked bench's ``test=stalls`` and ``test=backpressure`` on the
       RTL and netlists of ``tnr_1g2``, ``make test-sram-gates`` on
       ``tnr_1g2``, and power_mw in run signoff-1.5-tnr_1g2.
   * - DR-32
     - The budget table left out the ports that keep 500 ps outside in
       func. At 0.833 ns ``rst_n`` has 303 ps into clk registers and 283 ps
       into cfg_clk registers, and ``scan_in`` 303 ps, which were put near
       -61 and -13 ps from their slack at 1.0 GHz. A register on ``rst_n``
       fails the locked bench, because every port valid and ready must fall
       on the first edge that samples ``rst_n`` low. Run trial-1g2 measured
       +52.2 ps on ``rst_n`` and +193.6 ps on ``scan_in`` at placement.
     - high
     - ``rst_n`` and ``scan_in`` are rows of the budget and trial tables
       (specification sections 16.1 and 16.2). The distribution of
       ``rst_n`` is the port buffer and the gates that combine it with each
       unit's reset, with no register, and its branches of 50 um or more
       are routed on M5 to M7 (one of about 98 um so far). Each scan chain
       starts at its flop nearest its scan_in pin, with that flop's clock
       leaf first (section 16.4).
     - Run trial-1g2, the locked bench's ``test=core_reset`` and
       ``test=cfg_reset`` on the RTL and netlists of ``tnr_1g2``, the bad
       copies in_ready_high and out_valid_kept of ``make test-slice-bad``,
       and port budgets and setup in func in run signoff-1.5-tnr_1g2.
   * - DR-33
     - Input to clock gate had 103.5 ps at 1.0 GHz, about -63 ps at
       0.833 ns. Synthesis gates register enables of 4 to 16 bits, and the
       read data queue and the AR and W registers load on conditions that
       take in RVALID, ARREADY and WREADY, so a port input already drives a
       gate enable. A slice built the same way keeps the input on that pin.
     - medium
     - Each slice loads on registered conditions. An entry loads on every
       edge while its full flag, a flop, is clear, and the output register
       reloads every cycle from the entry that heads the slice, so a port
       input reaches only mux selects and D pins (specification section
       16.3). W has no slice, because its port path met in the trial. A
       trace of every gate enable back to the input ports in the
       synthesized netlists found ARREADY, RVALID and AWREADY at 6, 11 and
       11 gates at grade 0 and at none at grade 1, and the timer finds no
       path from them to a gate enable (``make endpoint-bands``).
     - The input-to-gate column of run trial-1g2 and of the final layout
       (``make endpoint-bands``), ``make test-slice`` and
       ``make test-slice-bad``, and the gating and setup items of run
       signoff-1.5-tnr_1g2.
   * - DR-34
     - Every cut was to go into the one RTL, with ``tnr`` and ``tnr_l2``
       laid out again on it. Both outlines are locked and place at 52.63%
       and 52.40% with spares, and about 3,000 cells of slices and cuts
       take both past the 54% of the floorplan check. The slices and one
       more cycle in the corner projection would also put the lane use of
       ``tnr_l2`` near 91 to 93%.
     - high
     - The grade's structures stand behind the design parameter
       SPEED_GRADE, whose default from the define TNR_SPEED_GRADE (0)
       elaborates the RTL of release 1.4. At grade 0 ``tnr`` and
       ``tnr_l2`` synthesize to their netlists of release 1.4 byte for
       byte, and their layouts rebuilt from the head give the DEF and GDS
       checksums of release 1.4. The trial called
       for no cut, the slices are 895 cells, and ``tnr_1g2`` has its own
       window of 57% plus or minus 2 points (specification sections 16.1,
       16.2 and 16.7).
     - Runs release-1.5-tnr and release-1.5-tnr_l2, the locked bench's 12
       runs and ``make test-fixed-latency`` at both grades, and run
       signoff-1.5-tnr_1g2.
   * - DR-35
     - At two lanes a tile rotated 90 degrees at zoom 1/0.70 (footprint
       12 x 24) advances 1.4 source rows a group, and its output row needs
       24 reads of a bank in 16 cycles, so no read ahead keeps up and the
       groups wait after the projected-coordinate register.
     - high
     - Fixed at two lanes (commit 96803f9). The tile fetch marks such a tile
       from its luma corners (more than 15.5 rows along its top or bottom
       row) and the sequencer issues its luma pass one sample a group
       (specification section 11.4). With it the bench's steep waits at two
       lanes went from 580 lanes to none, and large_footprint from 936 to
       32 lanes over three cycles.
     - ``make tap-latency DESIGN=tnr_l2`` (runs/tap_latency.rst section 4);
       the cycle model's ``kept_steep`` policy against a trace of the RTL.
   * - DR-36
     - At two lanes a group can hold three words of each bank, so a window
       of four entries a bank cannot serve a row start that needs three new
       words of one bank.
     - medium
     - Not fixed. The first trial design used seven entries a bank at two
       lanes, and the seven-way lookup put the bank address at about 1.1 ns
       from the coordinate register at placement (-329 ps with the rest of
       that design) and ``tnr_l2`` at 59.21% against its 52% +/- 2 window.
       With four entries and the same start entries ``tnr_l2`` placed at
       57.01%. The kept design reads ahead in the direction of travel in
       both banks within three entries, and the row starts that need three
       new words of one bank still wait (432 bench lanes at commit 3e4f154).
     - The trial placements of runs/tap_latency.rst section 3, and its
       section 4.
   * - DR-37
     - On the largest footprints at two lanes the fetch loop is longer than
       a tile, so a start entry read ahead can meet rows of its buffer not
       yet written.
     - medium
     - The trial design projected and read a start only once its buffer
       was full, and a bad copy without that wait failed the extra bench
       with the memory at 400 cycles. The kept design has no start entries:
       its row-start read ahead reads only the buffer of the group in the
       window, which is full.
     - ``make test-fixed-latency`` at commit 6b0e99e (start_before_fill);
       runs/tap_latency.rst section 3.
   * - DR-38
     - A row start predicted from the last two row starts is not exact
       for a projective map, and an early issue of every row's first group
       costs 3.1% of lane cycles at one lane and 6.25% at two.
     - medium
     - The trial design projected the next row's start with the lanes'
       divide and tap clamp, bit for bit, and the watch compared it with
       the lanes at every row start of every bench run (a copy one 1/32
       row off failed). It cost about 470 um2 at one lane and was not
       kept, so row starts kept the read ahead of release 1.5. With it
       alone, at one lane they waited on 26 lanes of the extra bench's
       steep mirrored frame and in no other bench run, and on 1.0% of the
       random test's lanes. At
       two lanes row and pass starts wait on 456 bench lanes, where the
       projection's 491 um2 finds no room (attempt 2). At one lane the
       early issue is built as a probe of each blended row's first group,
       projected by the lanes with the group's own arithmetic, with the
       read ahead of both rows in the leading column (commit 449b8a4):
       ``tnr`` and ``tnr_1g2`` meet the count in every bench run, the
       watch compares each probe's coordinates with its row start's, and
       lane use falls to 96.99%. At two lanes it is not built.
     - runs/tap_latency.rst sections 3 to 5.
