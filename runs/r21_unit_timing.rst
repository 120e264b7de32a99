==============================
R21 top core units timed alone
==============================

The top's core is being reworked unit by unit, and each unit must show at least +250 ps of setup
slack alone before it joins the top. This run sets the baseline on the frozen RTL (commit c7a9ad8,
unchanged since) with the gate of commit c4b500e, ``make unit-timing``.

Each unit was synthesized alone by the flow's own synthesis step (ORFS ``synth``) with the top's
settings, because ``flow/core_unit/config.mk`` reads the top's configuration and replaces only the
design, sources, constraints and libraries. The units were the ten core modules that
``rtl/dmp_top.sv`` instantiates and the rate adapter's three sub-blocks. The deskew control and the
rate adapter were given the FRONT_LATENCY of 6 that the top passes them (the rate adapter's own
default is 7), and the write pool ENTRIES = 24 and WAIT_MAX = 4 from the rate adapter, which equal
its defaults. Every other unit has no parameter from its parent. The scan swap of the top's
synthesis step was left out, because it joins every flop to a ``scan_en`` port that no unit has.
The top's netlist below is also taken before that swap.

Every netlist was timed by OpenSTA (``scripts/unit_timing.tcl``) at the slow corner with the SS
views of the three threshold voltages and the register file's view, 5% OCV on cells (10% on the
register file) and ideal clocks without wires. ``constraints/core_unit.sdc`` puts core_clk
(800 ps, 24 ps setup uncertainty) on ``clk`` and ``core_clk`` and hclk (2,000 ps, 60 ps) on
``hclk``. Inputs arrive 70 ps after their clock and outputs are required 50 ps before the edge,
which stand for the launching flop's clock-to-output and the capturing flop's setup. The crossings
between hclk and core_clk are bounded to 800 ps and have no hold check, as in the top's
constraints. The 13 units took 6 minutes 54 seconds as four jobs of one thread each.

1 Units
=======

The units are listed below in the order of the gate's unit list. Levels are the cells between the
launching flop (or the input) and the endpoint of the worst path. TNS is over every clock.

.. list-table::
   :header-rows: 1
   :widths: 20 9 7 11 11 7 35

   * - Unit
     - Cells
     - Flops
     - WNS (ps)
     - TNS (ns)
     - Levels
     - Worst path
   * - core_deskew_control
     - 13,008
     - 2,357
     - -464.4
     - -39.9
     - 53
     - ``pace_history[33]`` to ``pace_queue[3]``
   * - core_lane_reorder
     - 7,385
     - 634
     - +395.0
     - 0
     - 12
     - ``exchange[2]`` to output ``logical_word[227]``
   * - core_ts_demux
     - 8,357
     - 1,320
     - +234.5
     - 0
     - 23
     - input ``logical_client[4]`` to ``held_half[31]``
   * - core_gmp_demapper
     - 31,327
     - 1,082
     - +399.7
     - 0
     - 13
     - ``history[325]`` to ``gmp_block[503]``
   * - core_block_extractor
     - 7,009
     - 1,323
     - +244.2
     - 0
     - 18
     - ``lock_deliver[1]`` to ``blk_data[18]``
   * - core_rate_adapter
     - 88,916
     - 7,089
     - -614.9
     - -724.7
     - 56
     - ``u_pool.choices[69]`` to output ``write_block[294]``
   * - core_block_buffer
     - 21,567
     - 1,645
     - +344.0
     - 0
     - 13
     - input ``alloc_row[29]`` to output ``look_used[4]``
   * - core_output_calendar
     - 1,810
     - 365
     - +467.1
     - 0
     - 10
     - ``read_phase[1]`` to ``output_running[3]``
   * - core_config_sync
     - 7,440
     - 1,712
     - +411.0 (hclk +634.3)
     - 0
     - 14
     - ``delete_carry`` to ``delete_high[14]``
   * - ahb_registers
     - 21,257
     - 2,809
     - +1,407.5 (hclk)
     - 0
     - 18
     - ``applied_cal_select`` to ``scan_cal_count[33]``
   * - back_slot_lists
     - 11,487
     - 2,137
     - +210.8
     - 0
     - 18
     - ``slot_group[0]`` to ``changed[0]`` (port ``table_changed``)
   * - back_place_window
     - 518
     - 41
     - +284.5
     - 0
     - 16
     - input ``advance[3]`` to ``head_wrapped[6]``
   * - back_write_queue
     - 61,876
     - 3,999
     - -637.4
     - -471.1
     - 53
     - ``choices[38]`` to output ``write_block[279]``

Six units miss +250 ps and the target fails::

    unit_table: 13 rows, 6 below +250 ps, 0 faults, table build/unit_timing/table.csv
    make: *** [scripts/unit_timing.mk:52: unit-timing] Error 1

The ten core units alone hold 208,076 cells, against 196,137 for the whole top with its
partitions and banks, because a unit alone keeps logic that the top's constants and unread
outputs remove.

2 Whole top before placement
============================

``make top-timing-prewire`` timed the top's synthesis netlist of run R19, which is of the same
RTL, with ``constraints/dmp_top.sdc`` in func mode and the partition's slow view. The top's
synthesis was not run again. The results are listed below against the top's limit of +200 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Clock
     - WNS (ps)
     - Worst path
   * - core_clk
     - -781.8
     - ``u_rate_adapter.u_pool.choices[58]`` to bank 4 ``wdata_in[41]``, 60 levels
   * - hclk
     - +664.1
     - ``u_config_sync.snap_delete_carry`` to ``u_registers.delete_carry``, a crossing bounded to
       800 ps (+698.9 within hclk, from ``ahb_hwdata[1]``)
   * - lane_rxclk_0 to 7
     - -89.3
     - ``lane_rxdata`` into each partition

The TNS is -1,084.0 ns over all clocks, with 196,137 cells and 20,096 flops. The worst path is the
write pool's, as in run R8. It arrives at the bank about 167 ps later than the rate adapter's own
worst path reaches its output, after the block buffer's write steering::

    u_block_buffer.g_bank[4].u_ram.u_macro/wdata_in[41] (fakeregfile_64x64)
              1507.8   data arrival time
               726.0   data required time
              -781.8   slack (VIOLATED)

The lane clocks miss at the partition's input pins, where the partition model's setup (631.5 ps)
and its clock tree delay (209.2 ps) are both taken from the required time of a 425 ps input. With
ideal clocks the top's own insertion to the partition's clock pin is absent, and this path is not
in the core.

3 Causes of the misses
======================

Each cause below is read from the unit's worst path and its RTL.

- core_deskew_control (-464.4 ps). The pacing loop takes, in one cycle, the lowest of the current
  and the 11 held predictions in a four-level compare tree, cuts the registered error to it, adds it to
  ``pace_queue`` and drains and limits the sum before the issue decision selects the result.
- core_rate_adapter (-614.9 ps) and back_write_queue (-637.4 ps). The write pool grants the five
  banks in turn from the entry priorities (``choices``) and then selects each bank's payload, the
  path that run R8 found, and the rate adapter's figure is the pool's.
- back_slot_lists (+210.8 ps). The calendar entry is read from both 80-slot calendars through a
  16-way select on ``slot_group``, compared between the target and active tables, and decoded
  into the enable of ``changed``.
- core_ts_demux (+234.5 ps). From the ``logical_client`` input, each client's chunks are matched
  and counted over the eight positions, and the count is taken from the held block position modulo
  33 before ``held_half``.
- core_block_extractor (+244.2 ps). The eight delivered blocks are packed by a count of the empty
  positions ahead of each and three shift stages, whose select bits each drive 69 bits, before
  ``blk_data``.

4 Checks of the gate
====================

The gate was run once on each of the bad inputs below, with the outcomes shown.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Outcome
   * - ``CORE_UNITS="core_output_calendar core_no_such_unit"``
     - synthesis stops (``Design elaboration failed``), the row is missing, the target fails with
       one fault and the other unit's row
   * - ``CORE_UNITS="core_output_calendar ahb_registers"``
     - both pass, the target exits 0
   * - the same with ``UNIT_MIN_SLACK=500``
     - ``2 rows, 1 below +500 ps``, the target fails
   * - the current RTL at +250 ps
     - six units below, the target fails (section 1)
   * - a Liberty path that does not exist
     - ``missing input .../asap7sc7p5t_MISSING_SS.lib``, sta exits 1
   * - ``top-timing-prewire`` before ``top-synth``
     - ``No rule to make target .../1_2_yosys.v``, the target stops
   * - a row with a figure that is not a number
     - ``unparsed row``, the table step exits 1

5 Not run
=========

Hold was not timed, and no unit was placed, so wires are absent from every figure. A path between
two units is counted in both, each with its 70 ps or 50 ps budget at the port, so the units' figures
do not add up to the top's. A port of core_config_sync takes the clock of the registers that it
meets, so a configuration bus from hclk is timed on core_clk, 24 ps tighter than the top's 800 ps
bound. The write pool's figures alone and inside the rate adapter differ by 22.5 ps because each
was mapped in its own synthesis.
