===========================
Torrent-SCHED documentation
===========================

Torrent-SCHED is a four-port rate-controlled earliest-deadline scheduler for a
400GbE router, built in ASAP7 at 900 MHz. Its documents are these.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Document
     - What it holds
   * - Torrent-SCHED specification
     - Function, pipeline, arithmetic and limits, resets, clocking, scan,
       floorplan, power grid, budgets and the functional ECO
   * - Torrent-SCHED interface
     - Ports, register map, and the outcome wherever requests meet
   * - Torrent-SCHED design review
     - Faults found in the plan, their fixes and the tests that cover them
   * - Torrent-SCHED integration notes
     - Clocks, resets, port timing, hand-off views and scan for chip
       integration
