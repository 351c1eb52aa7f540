Tislit-SRX design review
========================

This is the result of the design review of the plan (R1 to R11), of a second reading of the fixed plan (S1 to
S5), of faults that the benches found in the RTL and constraints (S6 to S18), and of cases found in closure on
the routed layouts (C1 to C24). Each row gives a failing case, the fix now in the specification, the test or
run that covers it, and whether that test exists and passes.

Bench runs are named by their plusargs. Both sign-off benches run every run listed in ``designs/srx_port.json``
and ``designs/tislit_srx.json`` in CI. The project scripts named in the specification are built and run by
``make signoff``.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 7 25 25 27 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - R1
     - high
     - N = 1 at P = 8 gives 4 symbols per read, and a full row of 8 needs the next word 9.8 core cycles later.
       The first full row reaches the decoder about 13 cycles after sync detect, against 7. P = 16 also fails at
       N = 2
     - the gearbox passes each read on at once as rows with a valid bit per slot, and the sync word is the first
       aligned row
     - srx_port bench run ``test=latency``: vector cases at N = 8, 4, 2 and 1 with a chosen lane syncing last,
       then generated traffic at each N, failing if the deskew adds more than 7 cycles to the pin-to-output time.
       The port core unit testbench measured exactly 6 cycles at each N. Deskew-latency script
     - bench run passes. Deskew-latency script: 6 cycles at worst over 15 deskews (route_5)
   * - R2
     - high
     - two 128x64 macros give 16 data bytes per row and nothing else, so the end, byte count and error of a
       21-byte packet are lost. A truncated packet has no row for its end
     - a descriptor FIFO in flops per port, and one row kept free for the end of a truncated packet
     - tislit_srx bench runs ``test=stalls`` (``m_axis_tready`` low for 1000 ns on each port in turn, with
       truncation, ``DROPPED``, ``IRQ_STATUS[4+k]`` and ``irq`` checked) and ``test=lengths`` (payloads of 1 to
       64 bytes and 100 to 4,000 bytes, some with CRC or symbol errors, every packet checked)
     - passes
   * - R3
     - high
     - a decoder capped at 255 symbols frames every codeword after a 256-symbol one a symbol off, and every
       packet fails its CRC
     - the singly extended code of length 256, shortened to 8 to 256. The extension symbol enters S_0 alone and
       the root search covers locator 0. The RTL solves for the roots directly instead of a Chien search, and a
       root 0 is the extension position, so the coverage is the same
     - srx_port bench runs ``test=errors8`` (256-symbol codewords with errors on the extension symbol, in data
       and in parity, and one codeword of 3 errors) and ``test=generated`` (n = 256, 8 and 37 with 1, 2 and 3
       errors and bad CRCs, counters checked)
     - passes
   * - R4
     - medium
     - ``irq`` from a ``clk_core`` register in the monitor has 64 ps left after the 800 ps output delay, and 39 ps
       from a ``clk_reg`` register on the odd edge
     - the monitor sets the status, and ``irq`` leaves a ``clk_reg`` register at the west edge (928 ps left)
     - ``signoff`` timing of tislit_srx. tislit_srx bench runs ``test=health`` and ``test=stalls`` check that
       ``irq`` rises and falls with the enabled status bits
     - bench runs pass. Timing not run
   * - R5
     - high
     - a lane loses valid or its clock mid-packet. The common read waits for ever, no sync word and no event
       follows, and the other buffers overflow without a report. A sensor with fewer than eight lanes fails the
       same way from its first packet
     - lanes in use set by software, no-word events (160 core cycles, or a hold past 28 words), overflow events
       at a full buffer, and a read timeout that restarts the deskew
     - srx_port bench run ``test=lanefail`` (valid dropped, then clock stopped, on one lane mid-packet, then a
       lane reset). tislit_srx bench run ``test=twolane`` (software sets port 2 to two lanes while its other six
       are dead, and every packet arrives)
     - passes
   * - R6
     - high
     - ``rst_n`` is released before a lane's CDR locks. The core samples a write pointer that was never reset,
       which jumps by more than one Gray step when the clock starts, and about 62 stale words pass. No lane can be
       reset alone
     - a reset per lane domain with a ready bit that the core side waits for, a lane reset from the core side,
       and a minimum length for each reset
     - srx_port bench run ``test=resets`` with seeds 1 and 9 (port reset in mid-traffic with a read in the first
       cycle after it, each lane alone and all eight, port and lane resets together, a reset in each cycle of a
       register transfer). tislit_srx bench run ``test=resets``. Four-state reset simulation with lane clocks off
       during ``rst_n``
     - bench runs and the four-state run (``make fourstate``) pass. No run starts a lane clock late or
       glitches it
   * - R7
     - medium
     - a remap after byte 1,000 of a 4,000-byte packet drops symbols to the next start code, so the open packet
       never ends and the next one is merged into it
     - on a remap or deskew error the port closes the open packet with an error, discards the partial codeword
       and starts again at the next start code
     - srx_port bench run ``test=remap``: five remaps at random points inside packets under ``remap_hold``, then
       a lane that slips a word and forces a deskew error, with ``DESKEW_ERRORS``, ``health_deskew`` and every
       packet checked
     - passes. The first and last row of a packet are not targeted
   * - R8
     - high
     - the 64x64 buffer under a north band without M6 drops about 33 mV (5.2%) against a partition share of 1%.
       At the top, 112 mW of macros over 670 x 100 um is 1.67 W/mm2, and 50 um bumps gave 1.3 to 2.7%
     - the M6 reservation becomes stripes over the whole height. The split is 0.8% in the partition and 2.2% at
       the top, with bumps assumed on a 40 um pitch and checked by the first top-level IR run
     - ``signoff`` IR of srx_port and tislit_srx at SS with the macro powers and the stated bumps
     - srx_port 0.77% (route_5 and route_6, passes). The top: see C7
   * - R9
     - medium
     - a rising-edge capture behind a lane tree of 350 ps misses hold by about 160 ps against the 0.15 ns PHY
       hold, which costs about 1,000 hold buffers per partition
     - capture on the falling lane clock edge, timed at a high time of 45% of the period (72.7 ps of setup plus
       the lane tree delay, about 1.75 ns of hold)
     - ``signoff`` timing of srx_port at SS and FF with the PHY ports against the pin, and no hold buffer on a
       lane data net in the run record
     - srx_port passes setup and hold at SS and FF (+16.9 ps and +11.3 ps on route_5, +12.3 ps and +11.2 ps on
       route_6). Hold buffers on lane data nets were not counted
   * - R10
     - medium
     - every macro input needs 50 ps of hold, about five buffers each: 2,700 buffers in a partition and 3,200 at
       the top, against 200 and 400 cells of margin
     - falling-edge launch of every macro input inside the wrappers, a placed-cell line in the size table, and P
       chosen on the placed count
     - hold-buffer and cell counts after the first tree and hold repair at both levels, recorded in ``runs/``
     - srx_port: 1,999 hold buffers at the tree for 1,851 endpoints, the worst on scan inputs (route_5). The top:
       see C4
   * - R11
     - medium
     - 300 + 250 ps of core insertion is 578 ps with the 5% derate, 22 ps under the target. In ``shift``,
       ``scan_clk`` from the west edge adds over 100 ps
     - 270 ps of top trunk and 230 ps in the partition (525 ps derated), with ``scan_clk`` entering beside
       ``clk_core``
     - hierarchy clock script on the routed netlists at SS, in ``func`` and ``shift``
     - built. Figures in the README

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 7 25 25 27 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - S1
     - high
     - lane 3 of an eight-lane port dies. The common read waits on it, the other seven buffers fill in 278 ns and
       each raises an overflow event per dropped word. All eight lanes reach the threshold in the first window,
       and no healthy lane is left to remap to
     - overflow is not counted while the read or the deskew waits for another lane, and the no-word event is
       charged to the lane waited for
     - srx_port bench run ``test=lanefail`` fails on any overflow event of a healthy lane and on more than one
       no-word event of one. tislit_srx bench run ``test=health`` checks that only the faulty lane is marked
     - passes
   * - S2
     - medium
     - one bit error next to a data symbol forms the comma pattern at another offset. A lane that moves on any
       comma mis-frames every word until the next K28.5 and raises a deskew error
     - an aligned lane moves only after 3 commas in succession at the new offset, with none at the current
       offset between them
     - srx_port bench run ``test=errors8`` carries a single bit error that forms a comma at another offset
     - passes
   * - S3
     - high
     - the monitor remaps to N = 4 on its own while the sensor still stripes over eight lanes. Every packet after
       the remap is garbled until software notices
     - the monitor's order stops the port with ``remap_hold`` and publishes the map with an interrupt. Software
       reprograms the sensor and writes ``REMAP_CONFIRM``, which applies the map and starts the deskew
     - tislit_srx bench run ``test=health``: the proposal and interrupt are checked, at most the packet already
       in the port is delivered before ``REMAP_CONFIRM``, and the packets after it are correct
     - passes
   * - S4
     - high
     - lane 5 is in use but has no clock at reset. With active lanes taken as in use and ready, the port deskews
       and reads seven lanes while the sensor stripes over eight. Lane 5 is never read, so it raises no event and
       the monitor never acts
     - active means in the current map, ready or not, and any lane reset forces a new deskew. A not-ready active
       lane blocks the read and raises a no-word event every 160 core cycles
     - srx_port bench run ``test=lanefail``: one lane's clock is held off through reset, only that lane is
       charged, and the port starts once the clock runs
     - passes. The run failed on the RTL before the no-word timer covered not-ready lanes
   * - S5
     - high
     - a bit error hides sync i on lane 2 only. The other lanes hold sync i, lane 2 reads ahead to sync i+1, and
       the port releases the lanes on different sync codes. Every word until the next deskew error is striped
       wrongly
     - a hold that passes 28 waiting words empties all active buffers and restarts the search. Sync codes are at
       least 64 words apart, so every lane finds the same next sync code
     - srx_port bench run ``test=syncloss``: a deskew started by a remap meets a sync word missing on one lane,
       at lane skews of up to 0, 14 and 28 words, and every later packet must arrive exact
     - passes. The run failed with the hold limit taken out of the deskew unit

Found by the benches
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 7 25 25 27 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - S6
     - high
     - a lane that misses the first sync code after a reset is silent until the next one. With the no-word timer
       running during the search, it collected a no-word event every 160 cycles, and the monitor failed a healthy
       lane and held the port (tislit_srx bench run ``test=resets``, seed 1)
     - the no-word timer runs only while the common read runs. A missing lane is charged once per restart, and
       sync codes are at most 512 words apart so that a lane that stays missing still fails
     - tislit_srx bench run ``test=resets`` with seed 1
     - passes
   * - S7
     - high
     - after a lane reset the 30-bit comma window starts with zeros. A first bus word that began with five ones
       formed a false comma with them, so the lane aligned at a wrong offset and, by the rule of 3 in
       succession, lost the next two sync codes (srx_port bench run ``test=resets``, seed 9)
     - commas that start in the cleared half of the window are ignored until a second bus word has been captured
     - srx_port bench run ``test=resets`` with seed 9
     - passes
   * - S8
     - medium
     - ``clk_reg`` is stopped while the core domain is in reset, so the synchronous reset of the AXI4-Lite ready,
       valid and ``irq`` registers lands only on the first ``s_axil_aclk`` edge, which sees them unknown or
       stale (four-state reset run of ``tislit_srx``)
     - the six ports are gated with the register domain's synchronized reset, which is asserted at once
       (commit 433d242)
     - ``make fourstate``
     - passes
   * - S9
     - high
     - one lane of a running port stopped for 40, 90 or 120 lane clocks: the port still reads as deskewed
       (``STATUS`` 0x0007FFFF) but delivers nothing for about 12 us; stops of 0 and 60 clocks recover at once
       (tislit_srx bench ``test=errors`` with ``+stall_clocks=120``)
     - no RTL change. The run sent sync codes every 17 words, below the specified 64. After the read timeout
       the other lanes held one sync code for 17 words, inside the 29-word hold limit, while the stopped lane
       took the next one, and the later sync codes came at equal intervals, so no deskew error followed. The
       stall now runs at 64-word spacing, and the packets are sent after the resync word
     - tislit_srx bench run ``test=errors`` (stops of 40, 90 and 120 lane clocks, 4 exact packets within 3 us
       after each)
     - passes. The run fails with the spacing left at 17 words
   * - S10
     - high
     - one port at N = 8, lanes at +200 ppm, ``CW_LENGTH`` = 9 and three back-to-back packets of 16,384 bytes: the
       first is delivered short with its error flag, the lane buffers overflow and the next two never arrive. The
       segmenter did not pop its head row in a step that filled the buffer row from it, so a 9-symbol codeword
       took three steps (3.13 symbols per cycle against 3.28 from eight lanes)
     - every step writes one buffer row, taking the rest from the next input row (a third queue slot), and the
       credit flag is registered from the next entry count. The decoder takes n / ceil(n/8) symbols per cycle,
       4.5 at n = 9
     - srx_port bench run ``test=saturate`` (the n = 9 case) and the decoder unit bench at every n from 8 to 256
     - passes. Both fail on the earlier segmenter (n = 9, 10 and 11 below the bars)
   * - S11
     - medium
     - two events and a ``HEALTH_THRESHOLD`` write of 1 in one window under a threshold of 8: the lane is marked
       at the next window start, because the new threshold was loaded on the edge that ends the window and
       compared with that window's count
     - the threshold and its zero flag load in the window's restart cycle
     - top units unit bench (``tb/unit/run_srx_top_units.sh``)
     - passes. It fails on the earlier monitor
   * - S12
     - medium
     - K28.0, K28.4, K27.7, K29.7 or K30.7 in a data position of an idle or data word raised no code error, so
       no ``health_code`` pulse
     - the lane front end sets the code-error bit of every K byte but K23.7 in a word whose byte 0 is not sync,
       start or end
     - srx_port bench run ``test=generated`` (``test_data_position_k``, every lane)
     - passes. It fails on the earlier front end
   * - S13
     - high
     - a lane reset 20 to 32 core cycles before a sync word: the other lanes kept a sync word that reached their
       pins while the reset lane was in reset, the search restarted at the hold limit and charged the reset lane
       a no-word event. With random lane phases and skew, healthy lanes were charged too
     - lane ready comes 7 lane clocks after the release, so the emptying outlasts the words taken in before it,
       and the first search after the last lane is ready restarts without a charge
     - srx_port bench run ``test=resets`` (``test_reset_near_sync`` at equal and random phases and with skew, and
       ``test_reset_missing_lane``)
     - passes. Both seeds fail on the earlier deskew
   * - S14
     - high
     - at N = 4 one lane sends an idle word twice: the deskew error is charged to it, and the search then finds
       its late copy of the same sync word at once, so the hold limit charged each healthy lane a no-word event
     - after a deskew error the lanes without the sync word pass over their copy of it
     - srx_port bench run ``test=syncloss`` (``test_word_slips``, a word late and a word early)
     - passes. It fails on the earlier deskew
   * - S15
     - medium
     - a lane reset with an odd overflow toggle gave a second overflow pulse with no word dropped, because the
       toggle is cleared by the lane reset and its last value only by ``rst_n``
     - the overflow pulse is masked while the lane's read side is flushed (reset request or not ready)
     - lane unit bench (``tb/unit/run_lane_rx.sh``, case ``reset overflow``)
     - passes. It fails on the earlier read side
   * - S16
     - medium
     - the lane clocks were created at their nominal 4,340.3 ps, so nothing was timed at the fastest recovered
       clock (4,339.4 ps at +200 ppm), and the falling-edge PHY capture was timed at a 50% high time that nothing
       stated: at a 45% high time the margin falls by 217 ps
     - both levels' SDC create the lane clocks at 4,339.4 ps and add 217 ps of setup uncertainty on every
       half-cycle lane path, and the integration notes require a high and low time of at least 45%
     - ``signoff`` timing of both levels, with the locked lane period of 4.3394 ns
     - see the README for the run
   * - S17
     - high
     - one lane leads every other active lane by 8 words and byte 0 of one sync word on it is damaged into a data
       byte: that lane had no copy to pass over, found the next sync code first and passed over it, so the port
       lost the packet behind it and charged that lane a no-word event at the hold limit
     - a lane without the sync word holds the first sync word that it finds, and passes over it only once a
       lane with the sync word has read more words without one than it had (S18)
     - srx_port bench run ``test=syncloss`` (``test_damaged_sync`` at N = 8, 4 and 2)
     - passes. It fails on the deskew before the 32-word limit that first mended it
   * - S18
     - high
     - one lane arrives 13 to 21 words after every other active lane, and one bit of a data symbol on it, 8 or
       more words before the next sync code, is flipped into K28.5: the failed read's sync word is a false one,
       so the other lanes had no copy, found the next sync code within their 32-word limit and passed over it,
       the hold limit charged each of them a no-word event, and the packet behind that sync code was lost
     - each lane counts the words without a sync flag that it reads after the deskew error; a lane without
       the sync word lets its held sync word go only once a lane with it has read more of them, so the port
       deskews on the next sync code whether the failed read's sync word was real, damaged or false
     - srx_port bench run ``test=syncloss`` (``test_false_sync`` at N = 8, 4 and 2, and ``test_damaged_sync``
       and ``test_word_slips`` again)
     - passes. It fails on the earlier deskew (every seed of six)

The port core unit testbench (``tb/unit/run_srx_port_core.sh``) is not part of sign-off. It measures a deskew
latency of exactly 6 cycles, and its stopped-lane check now expects exactly the 4 no-word events that the
timer rule gives (``runs/port_bench_rules.rst``).

Found in closure
----------------

These cases came from the routed partition and top and changed the design, its constraints or its flow. Each
row names the run that showed the fault.

.. list-table::
   :header-rows: 1
   :widths: 4 7 25 25 27 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - C1
     - high
     - The top's shift SDC put ``scan_clk`` on the lane clock ports, so the partition views' lane arcs started
       with no scan trunk. The chain step out of each partition into the next lockup latch read -295.7 ps of hold
       (top route_2), while flat timing read +5.9 ps
     - each partition's lane pins take a generated clock from that partition's ``scan_clk`` pin in shift
     - ``signoff`` timing of the top in shift, flat timing in shift
     - see the README for the run
   * - C2
     - high
     - ``rst_n`` had its input delay at the mean core arrival, so once the tree was built its 889 ps bound
       started about 430 ps after the pin edge. Flat timing read -114.3 ps into port 3's lane reset cells
       (top route_2). The partition views also credit the lane clock latency inside the partition
     - the input delay has no reference pin, and the partition pins are bounded at 700 ps (889 ps less 160 ps of
       lane latency and a margin). The chain to the partitions steps 70 um instead of 110 um
     - flat timing at SS in func, ``signoff`` timing of the top
     - see the README for the run
   * - C3
     - medium
     - placement left the core clock multiplexer's scan input behind the port buffer of the net that runs to the
       eight lane multiplexers. The partition's core insertion in shift was 311.9 ps against 231.3 ps in func
       (route_4), so the top could not balance both modes within 100 ps
     - the partition's tree stage moves that input onto the ``scan_clk`` pin net. The AND2 on ``scan_clk`` then
       still drove the wire from the pins to the root buffer, so the stage also replaces it and the AO21 behind it
       by one AO22
     - ``make clocks-srx_port``: 261.9 ps in shift and 229.8 ps in func on route_5; with the AO22, 232.6 ps and
       226.8 ps at the tree's placement estimate
     - passes on route_6 (238.5 ps in shift, 229.0 ps in func), rebuilt by ``make signoff`` at 23c7696, which
       builds the top on it
   * - C4
     - medium
     - with both corners in one session the divided ``clk_reg`` took the slow latency up to its divider at FF
       too, and every SE pin wanted about 200 ps of hold padding against an input delay of 0. The top took
       5,122 hold buffers at its tree (place_3) and 5,183 on the first data run
     - hold is repaired after the tree in two sessions of one corner each, and ``scan_en`` and ``scan_mode``
       have no hold check in the layout flow (both are held by case analysis in each signed-off mode)
     - tree and hold stage logs of the top, ``signoff`` hold at both corners
     - 3,844 hold cells at FF and none at SS on the final top run
   * - C5
     - high
     - stitching rewired the 24 ``u_port*/scan_in`` pins after synthesis, so ``equiv`` failed on them (top
       route_2)
     - the lockup latches behind each partition are part of the top's RTL (``srx_scan_lockup``), and stitching
       keeps to the top's own chains
     - ``equiv`` and ``rtl`` at global placement pass every point (``runs/tislit_srx_names_scan.rst``)
     - final netlist: see the README
   * - C6
     - high
     - both sign-off benches held ``rst_n`` low from time 0, so flops with an asynchronous clear and a stopped
       clock never saw a clearing edge in event simulation. Gate-level runs from random start values skipped
       packets (top route_2)
     - both benches start with ``rst_n`` high and assert it twice, and ``make random-starts`` runs every
       sign-off run from random values over four seeds in CI
     - ``make random-starts``, ``gatesim`` (``runs/bench_reset.rst``)
     - passes on RTL and on both synthesized netlists
   * - C7
     - medium
     - ``signoff`` draws a hardened partition's power at the middle of each of its supply pin shapes, which puts
       each partition's 111 mA on one column of the top's grid. A placed trial read 17.1 mV (VDD) and 24.5 mV
       (VSS) there, against 4.3 and 4.7 mV with the partition's current drawn along its pins
     - none in the design. The top's IR script draws the partition's power along its M6 pins every 2.7 um, as
       the partition's M5 straps do, and the ``signoff`` figure stays open as a fault of the command
     - ``make ir-drop-tislit_srx``
     - see the README
   * - C8
     - medium
     - the top's ECO stage rewired 6,610 nets after 66 changed cells and its detailed route stopped with
       417,585 violations a fifth of the way through its first pass. Any detailed route on the routed top
       passes over the whole die (22 rewired nets: 12 minutes for the first tenth at 4 threads)
     - the top's ECO swaps threshold voltages only, which keeps every pin shape, so no route follows; hold
       and slew are repaired in the stages before routing
     - ``runs/tislit_srx_stage_trials.rst``: 16 swaps, session TNS from -45.6 ns to -3.4 ns
     - passes: route_5 of the top, 17 swaps on the routed database with every wire kept; hold at FF is now also
       repaired there by slower flavours (C17's record)
   * - C9
     - medium
     - repair leaves a net that a top port drives unbuffered: ``scan_en`` reached 785 ps of slew at global
       route and 939.9 ps at sign-off, and 695 ports met a pin with no buffer between (top route_3)
     - ``buffer_ports -inputs -outputs`` at placement, as in the partition. The lane ports' buffers, placed
       above the partitions while no row lay under them, overflowed M5 and M7 at global route (1,514
       overflows), so the core now starts 1.62 um below the partitions, inside the die's margin, and two rows
       under the partitions' keep-out hold the 672 lane port buffers; the die keeps its size
     - build from synthesis to global route: every lane buffer in the strip, no overflow; ``signoff``
       electrical
     - passes: route_5 of the top, ``port_buffers`` and every slew item of ``electrical``
   * - C10
     - high
     - the core reset synchronizer, clocked from the trunk nodes at 214.5 ps, set the core skew through the
       hierarchy (251.1 ps in func on top route_3) while the top's clusters began at 329 ps
     - the synchronizer gets a branch of its own, delayed until it is clocked no earlier than the earliest
       cluster register; its path into the clk_reg divider keeps its setup
     - clock tree trial: 364.7 to 414.7 ps against clusters at 363.9 to 478.8 ps, divider setup +192.6 ps;
       ``make clocks-tislit_srx``
     - open: core skew through the hierarchy 141.2 ps in func on route_5 of the top. The clusters' own range
       (115 ps at the tree) still exceeds 100 ps
   * - C11
     - medium
     - the chain step out of each partition into the top's lockup latch is timed only in shift, through a view
       whose lane arcs start with no scan trunk latency, so the flow never repaired its hold and sign-off read
       -309.3 ps (top route_3). Setting that latency in the SDC is refused by ``signoff``
     - a hold stage with the shift SDC at FF pads these steps, which the 5 ns shift period leaves room for. A
       partition view with scan_clk arcs would remove the pessimism and is not built
     - stage trial: 14 endpoints, 132 buffers, +15 ps; ``signoff`` slack in shift
     - passes on route_7 (+5.1 ps at FF in shift on the views). route_5 of the top read -2.0 ps and -0.9 ps
       there at two such steps, and route_6 -19.1 ps and -9.9 ps at two others, after the cause of C18. The
       views' pessimism stays
   * - C12
     - medium
     - hold at FF fell by up to 25 ps between the hold stages and the global routes, and by 14 ps more to
       sign-off (a scan step between two clusters, -24.2 ps on top route_3)
     - hold is repaired again on the global routes in a session of the fast corner alone
     - stage trial: 121 endpoints, 123 buffers; ``signoff`` slack at FF
     - passes: route_5 of the top reads +5.1 ps of hold at FF in func at sign-off, after 13 threshold-voltage swaps in
       the ECO
   * - C13
     - medium
     - the partition views carry no slew limit, so repair never saw 977 ps of slew at the far end of a 400 um
       net into port 3, the start of flat timing's worst setup path (-94.8 ps, top route_3)
     - both top SDCs set the kit's 320 ps for the whole design, and the top's repair cuts nets at 150 um
     - placement trial: 86 ps at that pin, arrival 378 ps from 492 ps; ``make flat-timing``
     - passes: flat timing of route_5 of the top has no setup miss at SS in either mode
   * - C14
     - medium
     - repair strung the scan enable's 10,606 loads on one chain of 70 buffers along its Steiner tree: the last
       SE pin settled 5.9 ns after the pin on the global routes, beyond the 5 ns scan clock period that the
       flow's bound asks for (build at 9a8f1d9)
     - the placement stage builds a two-level tree below the port buffer before repair: leaves of at most 48
       loads on 25 um tiles, branches on 100 um tiles, the partitions' pins on the root net
     - placement trial: last SE pin at 0.24 ns, the partitions' pins at 0.88 ns, no slew or capacitance
       violation after repair
     - passes: the scan shift run of route_5 of the top (``make scan-shift-tislit_srx``)
   * - C15
     - medium
     - route_4 ended with 14 pins over the 320 ps slew limit at SS and 27 at FF, all on nets that the global
       routes had repaired to 256 ps: single loads on 50 to 130 um of bundled M6, where the extracted
       capacitance is up to 1.6 times the platform's, and merger selects of up to 77 loads, whose far pins the
       detailed route strings on M2 and M3 at 47% more resistance than the estimate. The fast corner is worse
       on those, because its input pins are about a fifth larger
     - the global-route stage gives every net of the top's own logic with more than 48 loads a level of leaf
       buffers (32 loads a leaf) and repairs slew to 60% of the limit, which covers the largest ratio between
       extracted and estimated slew (1.58) seen on route_4 for up to 48 loads
     - global-route trial (``runs/tislit_srx_gr_slew.rst``): no pin over 256 ps at either corner, two over
       192 ps
     - passes: route_5 of the top has no pin over 320 ps at any corner, worst 274.8 ps at SS
   * - C16
     - medium
     - flat timing of route_4 read -6.1 ps of hold at FF in shift into the top's ``captured_*`` registers, which
       the views read as +19.0 ps. In shift the partition's core registers run on its ``scan_clk`` pin behind
       the scan trunk, but the views hang every core output on ``clk_core``, so the paths get 22.9 ps of
       reconvergence credit for a clock trunk that launch and capture do not share
     - the shift hold stage repairs, at the 15 ps margin, the top registers reached from a partition's
       ``clk_core`` pin with that credit taken back and 6 ps more for the gap between a block alone and flat
     - global-route trial: those paths at +20.3 ps at FF without the credit (-4.6 ps before), 444 buffers
     - passes: flat timing of route_5 of the top reads +3.4 ps of hold at FF in shift
   * - C17
     - medium
     - release 1.0 ended with -26.9 ps of setup at SS in func into the merger's ``select_user`` registers, which
       its global routes, timed with the sign-off SDC, read at +2.0 ps. The path is SLVT but for its launch
       register, so the ECO's threshold-voltage swaps could not reach it, and the ECO session read the flow's
       SDC, where the chain steps into ``u_port2/scan_in[4]`` (-228.0 ps) led its repair
     - setup is repaired on the global routes 30 ps above the flow's margin, with the chain steps held out as
       in sign-off, and the ECO reads the sign-off SDC
     - route_5 of the top: the global routes read the worst ``clk_core`` register at +25.6 ps with the sign-off
       SDC, and ``signoff`` finds no setup miss
     - passes
   * - C18
     - high
     - the global-route setup repair (C17) took cells off the steps from the partitions into the top's lockup
       latches, which borrow in func and read 0.0 ps there: 7 of the 39 hold cells of the step from
       ``u_port1/scan_out[7]`` and the repeaters of port 3's long steps. ``signoff`` read two latch D pins at
       325.0 and 322.2 ps of slew at SS and -19.1 ps of hold at FF in shift (top route_6)
     - the repair holds the latches' D pins out, as it holds out the steps into the partitions, and the shift
       hold stage pads these steps 80 ps above the margin, since a long step lost 62 ps of hold from the global
       routes to routing
     - global-route trial on route_6's placement: no cell removed, every lockup step at +52.0 ps or more,
       port 3's D pins at 53.7 and 55.1 ps of slew (``runs/tislit_srx_route_6.rst``)
     - fixed in the flow at 91f218e. ``signoff`` on route_7, routed with it, passes ``slack`` (+5.1 ps of hold
       at FF in both modes) and ``electrical`` (``runs/tislit_srx_route_7.rst``)
   * - C19
     - medium
     - the layout flow holds the scan inputs' setup paths false, while sign-off bounds the steps from
       ``scan_in[0]`` and ``scan_in[1]`` into the lane 0 flops as core-to-lane crossings of 889 ps. After C3's
       AO22 the flow's shift hold repair padded one such step with six more buffers, and ``signoff`` read
       -26.6 ps of setup at SS (partition route_6) with 58.2 ps of hold to spare at FF in shift
     - the partition's ECO stage reads setup as sign-off does on its extracted routes and moves the cells of each
       path under 5 ps one threshold-voltage flavour faster, keeping the wires
     - session on route_6's ECO database: setup from -26.5 ps to +12.3 ps, hold at FF unchanged in both modes
       (``runs/srx_port_route_6.rst``)
     - passes: with the swapped database saved from the extracting session, ``signoff`` failed ``routing``,
       ``drc`` and ``lvs`` (the extraction had rewritten the wires). Applied in a session of their own, the same
       swaps give SIGNOFF PASS on route_6 in ``make signoff`` from a clean clone of 23c7696
   * - C20
     - medium
     - with the partition's route_6 views the top's placement moved slightly, and the global route stage's setup
       repair stopped in its first pass with GRT-0183 (heap underflow in 3D maze routing) on a signal net of the
       band (``make signoff`` at 23c7696). Repeating ``-resistance_aware`` on the incremental start changed
       nothing, and leaving it off cost the reset chain to ``u_port3`` its margin
     - the global route stage takes the tree builder's root rules (double spacing on 16 root nets) off before
       its first pass, so the root nets route at the default spacing
     - trial of the stage on the same placement: no stop, -127.8 ps after repair on 9 flow-only endpoints
       against route_6's -131.6 ps (``runs/release_run_23c7696.rst``)
     - fixed in the flow at c556a4e. ``make signoff`` at c556a4e repeated the trial's stage exactly; the top's
       later stages on it are recorded with their run
   * - C21
     - medium
     - with nine flops in each lane reset chain, sign-off read -7.8 ps of removal in shift from ``rst_n`` at the
       chains (partition route_7, ``make signoff`` at ac6d670), while the ECO's own session read +26.5 ps: the
       flow reads the SDC, whose port delays follow the mean clock arrival, before any extracted parasitics
     - the ECO's setup session reads hold in shift at SS and at FF, each alone and with the parasitics read
       first, and mends it by slower flavours (7b2c0eb)
     - ``signoff`` of srx_port route_7 with that ECO
     - passes (hold +0.023 ps at FF in shift). The flow's earlier stages still read the SDC first
   * - C22
     - medium
     - four router violations within 0.35 um of the partitions' south edge on the top's lane nets, against VSS
       shapes and ``u_port3``'s abstract on M4 to M6 (top route_9); route_8 left one such short. The partition
       abstract blocks M4 to M6 only where it has metal, so the top's M5 and M6 straps ran into the footprints
       and pdngen's channel repair laid M6 straps across the lane pins
     - the top grid blocks M4 to M6 over each partition and 0.5 um south of it while pdngen runs, and one M6
       pair along the strip of lane buffers carries its M5 straps up (1cdf78c)
     - ``signoff`` routing and lvs of the top
     - pass on top route_10 and route_12: no router violation and no short
   * - C23
     - medium
     - on top route_10 sign-off read setup -25.5 ps at SS from the health monitor's registered reset and hold
       -2.0 ps at FF into ``g_fifo[3].u_fifo/row_user[0]``; the ECO's repair could not swap the scan flops on
       those paths (dont_use in the flow) and swaps no clock buffer
     - five named threshold-voltage swaps applied by the ECO stage with its own (968ed91): both flops of the
       setup path and the launch flop's leaf clock buffer to SLVT, the hold path's capture flop to RVT
     - ``signoff`` slack of the top
     - passed on route_10 with the swaps (hold +0.98 ps at FF in sessions of our own). The list fits that layout
       alone and is not read by the build since 11d563e; route_12 passes ``slack`` (45 of 45, hold +5.3 ps at
       FF) with the ECO's own swaps
   * - C24
     - medium
     - with the partition views after route_9's clock leaf split, the top's global route stage stopped with
       GRT-0183 (heap underflow in 3D maze routing) in its slew repair's first reroute on the resistance-aware
       routes, on a 57 um repeater net that the repair had just made in ``g_fifo[0]``'s register file wrapper
       (``make signoff`` at 0e812d6). On plain routes the repair ran through, but the reset chain to
       ``u_port3`` then read -258.4 ps against its 700 ps bound
     - the stage repairs slew on plain routes, routes the repaired netlist again resistance aware for its setup
       repair, and a new stage (``8_1_slew``) repairs the slew that the second route leaves, in a session whose
       reroutes are plain (606c514)
     - trials of the stages on the same placement, then ``signoff`` of the top
     - route_12: no stop, ``u_port3/rst_n`` -120.1 ps at the global routes as in earlier tops, no pin over the
       slew limit after the new stage, and ``electrical`` passes at sign-off (worst slew 0.2581 ns at SS)
