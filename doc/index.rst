.. ===========================================================================
.. index.rst : title page of the register bank documents
.. ===========================================================================

=========================================
Azrouk-RF register bank
=========================================

The Azrouk-RF register bank is the slot-ported register bank of one shader
execution engine of the GPU, built in ASAP7 for a core clock of 937.5 ps. Its
documents are listed below.

.. list-table:: Documents
   :header-rows: 1

   * - title
     - source
     - contents
   * - Register bank specification
     - ``specification.rst``
     - design, clocks and resets, floorplan and clocking, derived sizes and
       margins
   * - Register bank interface
     - ``interface.rst``
     - ports, bundle format, pipelines, ordering rules, resets and registers
   * - Partitions and their buses
     - ``partitions.rst``
     - ports and pipelines of the decoder and the slice, and their connections
   * - Port budgets
     - ``budgets.rst``
     - timing budgets of the partition ports
   * - Bus plan
     - ``bus_plan.rst``
     - stations, pins, layers, feedthroughs and flat slack of the long buses
   * - Register bank integration notes
     - ``integration.rst``
     - edges, clocks, resets, obligations, scan and views for chip integration
   * - Register bank release 1.0
     - ``release.rst``
     - contents, verdicts and open items of the release
   * - Register bank design review
     - ``design_review.rst``
     - findings against the plan, their fixes and the runs that cover them
