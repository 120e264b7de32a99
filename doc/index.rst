=====================
Rainier-DMP Documents
=====================

The documents of the block are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Title
     - Content
   * - Rainier-DMP Specification
     - Design, line format, pipeline, block buffer, clocks and resets, derived sizes and margins,
       floorplan, clock distribution, test and verification.
   * - Rainier-DMP Interface Specification
     - Ports, FlexE output, AHB-Lite registers, outcomes of simultaneous requests and reset
       behaviour at the ports.
   * - Rainier-DMP Design Review
     - Faults found in the plan and later, with their fixes and the runs that cover them.
   * - Rainier-DMP Integration Notes
     - Instancing, clocks, outline, pins, power, hand-off views and programming for the chip team.
