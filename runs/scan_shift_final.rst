Scan shift on the final netlists
================================

Runs ``scan-shift-tile-final`` and ``scan-shift-array-final`` shifted a
pattern through every chain of the final netlists: the tile's of
``tile-route-2`` and the top's of ``array-route-4`` after its setup ECO, with
the tile netlist in all eight tiles. Both ran as ``make scan-shift-tile``
and ``make scan-shift-array`` with ``THREADS=3``,
``SCAN_TILE_NETLIST=build/fea_tile/final/fea_tile.v`` and
``SCAN_ARRAY_NETLIST=build/fea_array/final/fea_array.v``, and the chain files
the stitching wrote (``build/fea_tile/scan/chains.tsv``,
``build/fea_array/scan/chains.tsv``). Neither target has a prerequisite, and
``make -n`` listed only the run script. Both passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains and lengths
     - Result
     - Build
     - Shift
   * - ``fea_tile``
     - 0: 2,478, 1: 2,477
     - SCAN PASS
     - 43 s
     - under 1 s
   * - ``fea_array``
     - 0 to 15 through the tiles (2,478 and 2,477), 16: 1,053, 17: 1,053,
       18: 1,054, 19: 1,053, 20: 1,053, 21 (``ring_clk``): 270
     - SCAN PASS, all 22 chains
     - 860 s, 3.5 GB
     - under 1 s

The array build took 858 s in Verilator (elaboration 9 s, conversion 753 s,
C++ 93 s) on three threads. The whole target took 864 s.

The shift itself only measures each chain's length, so a chain file that
lists the right number of flops in the wrong order would pass. The run
script now traces every chain through the netlist it simulates, from
``scan_in`` through buffers and inverters to the next SI pin and on to
``scan_out``, and compares the order with the chain file before it builds.
This matters for the tile: its chain file dates from a later rerun of the
tile's global placement than the final netlist. The trace found both files
right for the final netlists::

    fea_tile: 2 chains of 4955 flops as listed in build/fea_tile/scan/chains.tsv
    chains 0 to 15 pass through the chains of 8 tiles
    fea_array: 6 chains of 5536 flops as listed in build/fea_array/scan/chains.tsv

The build that stopped
----------------------

The earlier array run on these netlists started at 09:52:06 and its
Verilator log was last written 4.6 s after it was opened. That log is,
line for line, the first 3,500 lines of the passing build's log: the 583
timescale warnings of the parse, and nothing after them. No object folder
was made, which Verilator does only when it writes C++, about eleven minutes
later. Verilator's wrapper reports a signal or an abnormal exit of the
compiler itself, and the run script prints a line on any failed build, but
the step's log held only the command line. The kernel log has no
out-of-memory record and the disk was a quarter full. The same build on
the same netlists, on three threads instead of four, passes, so the build was
ended from outside together with the run script. What ended it was not found,
and the build was not repeated on four threads.

The script could not say so because it waited on the build in the
foreground with no handler, so a signal ended it before it wrote anything.
Each step (build, shift) now runs in the background while the script waits
on it. A TERM, INT or HUP ends the step, writes ``stopped by signal`` into
the step's log and prints a FAIL line. Every step's log ends with its exit
status and time, a timeout or a signal is named, and a build that leaves no
binary fails. The make recipe prints run.sh's own status when run.sh is
killed outright. The timescale warnings are turned off, so the end of a
build log shows its last real message.

.. list-table::
   :header-rows: 1

   * - Bad input (tile level)
     - Output
   * - TERM to run.sh during the build
     - ``FAIL build stopped by signal TERM``, ``stopped by signal TERM`` at the
       end of ``build.log``, make status 2
   * - KILL to run.sh and Verilator
     - ``FAIL scan-shift-tile: run.sh ended with status 137``, make status 2
   * - chain file with two flops of chain 0 swapped
     - ``FAIL chain 0 has 2478 flops in the netlist, 2478 in the chain file,
       first difference at position 4``, before any build

Not run: the top with ``SCAN_ARRAY_TILES=model``, capture in shift mode,
and shift at speed (the run has no delays). The ``signoff`` target's loop
was not run, and these runs replace its two scan steps only for this
record.

Layouts of array-route-5 and tile-route-3
-----------------------------------------

The same targets on the final netlists of ``array-route-5`` and
``tile-route-3``, with the tile's gates split by place, passed through every
chain: the tile's two chains of 2,478 and 2,477 flops (build 93 s), and all
22 chains of the top with the tile netlist in all eight tiles (build
1,628 s on two threads beside other runs). The chain trace found both chain
files right for these netlists.
