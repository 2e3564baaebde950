Where the tile's hold buffers go
================================

Run tile-hold-1 reads the routed tile of run tile-route-1 with
``scripts/hold_paths.tcl`` at FF, on the flow's extraction, and sorts the
tile's 4,091 hold buffers (7.90% of its cell area, against the 8% target)
by the pins that each chain of them finally drives (96 s, 2 threads). The
totals match ``scripts/check_cells.tcl``.

Scan hops take most of them. Each tile chain runs between neighbouring
flops whose clock-to-output and short wire arrive well before the capture
flop's hold window, so 2,315 SI pins take 2,425 buffers, 4.68% of the cell
area. The SRAMs' inputs come next. The SRAM wants 50 ps of hold at every
corner on its left-edge pins, and 662 of its input pins take 991 buffers
(1.91%), directly or through the gate in front of the pin. Functional flop
D pins take 674 (1.30%). No buffer serves a flop whose capture clock is
more than 20 ps after the mean register arrival (126.8 ps on ``clk``), so
late leaves are not a cause. 65 buffers serve more than one class and are
counted once. Report lines::

  Scan hops (flop SI)              2425      176.8   4.68%   2315      4.8     21.7
  SRAM input pins                   192       14.0   0.37%    124      9.4     41.7
  Flop D, other                     181       13.2   0.35%    181     11.5     19.1
  Other pins                       1293       94.3   2.50%    741      4.5     39.0
  All hold buffers                 4091      298.2   7.90%

=============================  =========  ==========  ==================
Class                          Buffers    Area (um²)  Share of cell area
=============================  =========  ==========  ==================
Scan hops                      2,425      176.8       4.68%
SRAM inputs, with the gates    991        72.2        1.91%
  in front of them
Flop D pins, with the gates    674        49.1        1.30%
  in front of them
Scan enable to one flop        1          0.1         0.00%
All                            4,091      298.2       7.90%
=============================  =========  ==========  ==================

The clock tree stage's hold repair added 3,930 of them (2,660 violating
endpoints, the worst -79.1 ps at an SRAM write-data pin) and global routing
the other 161. The tree stage's own log line counts 3,215, because its
name match misses the buffers inside the hierarchy. The project's cell
check counts them all.

No tile change was made. A lower share would come from stitching the
tile's chains with more distance between hops, or from clocking the SRAMs
later, and either needs a new tile build. The script is a report and judges
nothing. It exits with an error on a database that cannot be read or that
holds no hold buffer, and did so once for each on a missing file and on the
placed database.
