===========================================================
R27 ECO stage tried on a copy of the routed partition
===========================================================

The top's ECO stage (``flow/common/eco_repair.tcl``, specification 7.6) was first run on a copy of
the signed-off ``dmp_lane`` database, in the flow variants ``eco_test`` and ``eco_clean`` of the
partition's build, so that the signed-off results stayed as they were. The partition has no hold,
slew or capacitance miss, so the hold margin was raised for the test to force work. Every run used
4 threads. The top itself was not run.

The partition's figures before the ECO are listed below (SS and FF read together, extracted
parasitics).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Before
     - After
   * - core_clk setup (ps)
     - +48.4
     - not reached
   * - lane_rxclk setup (ps)
     - +2.7
     - not reached
   * - Worst hold (ps)
     - +4.6
     - not reached
   * - Hold endpoints, slew and capacitance violations
     - 0, 0, 0
     - not reached

1 Runs
======

The runs are listed below in the order in which they were made.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Run
     - Setting
     - Result
   * - a
     - hold margin 40 ps, extraction in the session
     - 3,341 endpoints below the margin, 2,469 hold buffers (+13.1% area), all legalized within
       13.3 um, 4,900 nets to reroute. The router's first pass had 144,369 violations at 60%
       after 8 minutes, and the run was stopped.
   * - b
     - hold margin 12 ps, extraction in the session
     - 163 endpoints, 163 hold buffers (+0.9% area), at most 4.9 um of displacement, 325 nets to
       reroute. 343,531 violations after the first pass (7.8 minutes), then the router crashed
       (segmentation fault) after 9.8 minutes, with a peak of 5.9 GB.
   * - c
     - as b, parasitics read from the partition's own SPEF
     - Same repair. 636 violations after the first pass (7.5 minutes), 365 after the second (7.3
       minutes), peak 5.2 GB. The third pass stopped with DRT-1231, and the remedy of that version
       removed every signal wire. The run was stopped by hand after 23.5 minutes.
   * - d
     - hold margin 0, commit 44a5b37
     - Nothing to repair. Extraction 3.8 s, func session 32.3 s (1.21 GB), shift session 29.3 s
       (1.20 GB). All 20,584 instances and the wires of all 9,905 nets are unchanged.
   * - e
     - hold margin -100 ps, lane_rxclk period 1,212 ps, every capacitance and resistance of the
       input SPEF scaled by 0.01
     - lane_rxclk setup went from +52.5 to -1.3 ps, and the setup check stopped the session and
       left no database.
   * - f
     - hold margin 12 ps, a stand-in for ``detailed_route`` that routes nothing, commit 44a5b37
     - The same 163 buffers and 325 nets. The antenna check found 0 nets, 10,052 filler cells were
       placed again, and the session stopped on the unrouted nets without a database (32 s,
       1.10 GB).

Runs a to c used the script of commit 5adb82b, run c with the input's SPEF option that commit
44a5b37 made the rule. The mode check, a missing SPEF and a truncated SPEF (STA-1670) also stop a
session.

2 Extraction and the router
===========================

In runs a and b the session extracted the routed database before the repair. The router then read
wires that it could not use, and failed on nets that the ECO had not touched::

    Error2: bp.y() >= ep.y()( 35649 32355 ) ( 35649 32355 )
    Error: _07320_ 2 pin not visited #guides = 10
    Error: checkConnectivity break, net lane_rxdata[18]

A database read and written by such a session kept every instance, but its wires were stored in
510,189 entries against 1,109,352 before, so extraction reorders them. Run c read the partition's
own SPEF instead, and the first pass had 636 violations where run b had 343,531. Since commit
44a5b37 the input is extracted in a session of its own (``flow/common/extract_spef.tcl``), and each
ECO session writes its database before it extracts its result.

3 Pin access
============

Run c stopped in its third pass on a pin beside a new hold buffer, on a net that the ECO had not
changed::

    [ERROR DRT-1231] Pin u_bip_check.frame_parity\[53\]$_SDFF_PN0_/SE does not have access point

The Tcl error carries only the message's number, so that version found no net and removed every
signal wire (10,068 nets), which reroutes the whole partition (its own detailed route took 57
minutes). Since commit 44a5b37 the router's output is captured (``utl::teeStringBegin``), and the
wires of each net that a DRT-1231 message names are removed before the route runs again, three
times at most. This was checked only with a stand-in for ``detailed_route`` that fails once with
that message. The ``scan_en`` branch net of the pin lost its wire, and the second call passed.

4 Not run
=========

No ECO session has ended with a detailed route, so the figures after the repair, the router's final
marker count, the antenna repair and the shift session after a repair are unchecked. The top's rule
was checked with a dry run of make only.
