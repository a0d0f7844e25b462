.. ===========================================================================
.. 000-temporaries-sizing.rst : first slice synthesis and the temporaries
.. ===========================================================================

=========================================
Run 000: sizing the temporaries
=========================================

The first synthesis of the lane slice was made before any constraints existed,
with the slow-corner LVT libraries and the bank macro's view, so the netlist
was built for area. The RTL was that of commit 005a453 with
``TEMPS_PER_LANE`` at 8, then at 4 and 12 in scratch copies of the package.

The counts are given below.

.. list-table:: Slice cells at the first synthesis
   :header-rows: 1

   * - ``TEMPS_PER_LANE``
     - cells
     - registers
   * - 4
     - 8,186
     -
   * - 8
     - 10,055
     - 2,407
   * - 12
     - 12,200
     -

The plan expected about 20,000 cells a slice at 8 temporaries. No value in the
accepted range of 4 to 12 comes near it, so ``TEMPS_PER_LANE`` was set to 12,
the value nearest the planned size and the planned block total. The block then
holds fewer cells than planned: run 001 gives 11,905 slice cells with the
flow's constraints, and run 092 counts 90,763 cells in the laid-out block
against the planned 113,000. No logic was added to reach the planned size.

The register count at 4 and 12 was not recorded.
