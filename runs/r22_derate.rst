.. ---------------------------------------------------------------------------
.. r22_derate.rst    the 5% derate in the router's timer
.. ---------------------------------------------------------------------------

====================================
Run r22: the 5% derate in the router
====================================

Run r09 concluded that ``set_timing_derate`` changed no slack in the router's
timer, and the ECO's aim of 45 ps over the detailed-route margin, the hold
ECO's 12 ps and a rule of the stage margins (Design Specification, section
6.4) were set on that ground. Run r22 tested the derate on a small case in the
router and in the open timer, and timed every stage of the run r16 layout in
the open timer with the derate and without it.

The router applies the derate. The functional and shift constraints have set
0.95 early and 1.05 late on every cell and net since they were first written
(commit ``c6ef039``), and every stage reads them, so the session of run r09
already carried the derate. Giving the same factors again could change
nothing. On the r16 layout the 5% is worth 49 to 70 ps of setup WNS at SS in
the router's own figures.

1. Derate case
--------------

The case holds two flops, three clock buffers and a chain of six buffers and
inverters from the kit's SS LVT libraries, placed 30 um apart. Each row is
one session of each timer, with the derate given before or after
``estimate_parasitics -placement`` or ``read_spef`` (a hand-made SPEF of 1
kohm and 6 fF a net). ``make derate-case`` prints all 36 rows and fails where
the timers differ by more than 0.5 ps. The table below gives the figures of
the rows with the derate after the parasitics, in ps: the arrival at the
capturing flop's D pin (latest for setup) and the setup and hold slack of the
path. Every row with the derate before the parasitics gave the same figures
to 0.01 ps.

=================================  =======  =======  =======  =======  =======  =======
Derate, parasitics                 Router   Router   Router   Open     Open     Open
                                   arrival  setup    hold     arrival  setup    hold
=================================  =======  =======  =======  =======  =======  =======
none, estimate                      433.49   169.73   185.44   433.36   169.70   185.44
no kind, estimate                   455.16   143.95   160.18   455.02   143.91   160.18
-cell_delay, estimate               453.72   149.96   166.17   453.57   149.92   166.17
-net_delay, estimate                434.94   163.73   179.45   434.80   163.69   179.45
-cell_check, estimate               433.49   169.11   186.40   433.36   169.07   186.40
-data, estimate                     449.26   153.97   170.24   449.12   153.93   170.24
-clock, estimate                    439.40   159.72   175.39   439.25   159.68   175.39
-cell_delay -net_delay, estimate    455.16   143.95   160.18   455.02   143.91   160.18
constraints, estimate               455.16   143.95   160.18   455.02   143.91   160.18
none, SPEF                          462.48     6.88   342.57   462.58     6.79   342.60
no kind, SPEF                       485.61   -16.77   319.55   485.70   -16.86   319.58
-cell_delay, SPEF                   483.93   -14.93   321.33   484.03   -15.03   321.36
-net_delay, SPEF                    464.15     5.04   340.79   464.25     4.95   340.82
-cell_check, SPEF                   462.48     6.17   343.68   462.58     6.07   343.71
-data, SPEF                         481.39   -12.03   324.29   481.49   -12.13   324.32
-clock, SPEF                        466.70     2.14   337.83   466.79     2.05   337.86
-cell_delay -net_delay, SPEF        485.61   -16.77   319.55   485.70   -16.86   319.58
constraints, SPEF                   485.61   -16.77   319.55   485.70   -16.86   319.58
=================================  =======  =======  =======  =======  =======  =======

The rows "constraints" read the derate lines of the functional constraints
(the SRAM lines on a cell that the case does not use) with ``read_sdc -mode
func``, under the scenes of the stages after placement. At the fast scene the
estimate row gives an arrival of 229.50 ps and a setup slack of 302.37 ps in
the router, and 229.53 and 302.33 ps in the open timer. Derates given as
commands and read from an SDC gave the same figures. The timers differ by at
most 0.15 ps on any row, and with the router's derate set to 1.00 the check
fails by 23.7 ps, as section 4 of the Tools notes shows.

2. Stages of run r16
--------------------

``make stage-derate STAGE=...`` reads a stage's DEF into the open timer with
the kit's SS or FF libraries, the functional constraints and the stage's own
SPEF where it has one, and otherwise the placement estimate with the flow's
layer values. It prints the setup and hold WNS with the derate and again with
the 5% set to 1.0 (the SRAMs keep their 10%). The table below sets them beside
the router's WNS from the stage logs of run r16 (scene func_slow for setup,
func_fast for hold), in ps. Setup is at SS. The placement stage logs no hold
figure.

================  ==========  =======  =======  =======  =======  =======  =======
Stage             Open timer  Router   Open     Open     Router   Open     Open
                  parasitics  setup    setup    setup    hold     hold     hold
                                       derated  without  FF       FF       FF
                                                                  derated  without
================  ==========  =======  =======  =======  =======  =======  =======
9_place           estimate       53.9    55.76   103.51  --          9.24    10.28
10_cts            estimate       53.4    44.87   102.72      9.9    -3.18    13.39
11_global_route   estimate       30.3    13.02    72.28      9.9    -0.17    13.72
12_detail_route   SPEF            3.3    21.29    90.43      4.0     3.97    11.69
14_eco            SPEF           46.4    48.47   107.46      9.5     9.45    13.73
15_eco_hold       SPEF           21.2    25.48    88.05     11.9    11.88    14.53
================  ==========  =======  =======  =======  =======  =======  =======

The same script, run in the router on the same files, moves by as much as the
open timer does when the 5% is taken off::

   stage_derate: 9_place          SS setup WNS    53.92 ps (  102.97 without derate), hold WNS    28.73 ps (   30.74 without derate), placement estimate
   stage_derate: 12_detail_route  SS setup WNS     3.28 ps (   73.28 without derate), hold WNS     5.01 ps (   28.76 without derate), SPEF

Hold at FF on the routed stages agrees within 0.05 ps. Three gaps remain,
and none of them is the derate.

* The clock tree stage reads 8.5 ps of setup and 14 ps of hold at FF worse
  in both timers when the layout comes from its DEF. Read from the stage's
  database, the router gives exactly its log (53.40 and 9.93 ps), and from
  the DEF 44.98 and -4.31 ps. On the worst hold path, the wire from the clock
  root buffer to the next tree buffer takes 29.3 ps at FF from the DEF and
  20.1 ps from the database.
* The global-route stage is timed on the placement estimate here, since the
  DEF holds no global routes, and reads 17 ps under the router's estimate
  from the global routes.
* At the detailed route the worst endpoint (``wd_in[18]`` of ROB bank 0's
  SRAM) reads 3.28 ps in the router and 21.29 ps in the open timer on the
  same DEF and SPEF, 18.0 ps apart with the derate and 17.2 ps without it.
  The router's path passes the C1 input of an AO332x1 (``_162530_``), which
  it times at 133.8 ps to the output, falling. The open timer's worst path to
  that endpoint passes the same cell's B2 input instead. Neither timer holds
  a constant on the cell's inputs.
* After the ECOs the open timer reads setup 2.1 and 4.3 ps above the router.

3. Repair targets
-----------------

Every stage has been repaired against the derated slack all along, so the
stage margins of section 6.4 need nothing added for the derate, and the
placement figure of 53.9 ps is already derated. Three targets rest on the
derate being absent from the router.

* The ECO's aim of 45 ps over the detailed-route margin was sized for a late
  derate of about 70 ps on the path of run r09. The router counted that
  derate already, so the miss of run r09 (+29.6 ps in the router, -8.3 ps at
  sign-off) and the 7.6 ps between the router and sign-off on the r10 layout
  (+46.4 against +38.8 ps) have another cause. The likeliest is the ECO's
  extraction, which gives the vias no resistance: run r15 found that the
  vias' resistance moves the router's setup at SS by 25 ps on that layout,
  and with it the router reads the final layout 17.5 ps below sign-off
  (+21.2 against +38.7 ps). Once the ECO times on the extraction of the hold
  ECO, its aim can be set from that gap rather than from the derate, which
  puts it at the detailed-route margin or a few ps over it.
* The hold ECO's 2 ps over the 10 ps margin are not for the derate. The
  router's hold at FF already equals the derated open-timer figure, and the
  2.8 ps by which sign-off read the r15 layout below the router (+9.1 against
  +11.9 ps) has another cause. The 12 ps can stay, with that reason.
* The rule of section 6.4 that the router's timer leaves the derate out is
  wrong, and so are the comments of the ECO stages that say so.

The margins themselves were not changed.

4. Not done or not checked
--------------------------

* Sign-off was not run. Its own extraction of the r16 layout was not read in
  the open timer, so the 17.5 ps by which it reads the final layout above the
  router is not explained.
* The AO332x1 arc of the detailed-route path was not compared with the
  Liberty tables, so which timer is right on that path is open.
* What the DEF loses for the estimate of the clock nets was not found. The
  open timer cannot read the router's database, so its figures for the clock
  tree stage are more pessimistic than the router's own.
* The shift mode was not timed in the open timer.
* Four ``make stage-derate`` calls started at once raced on the kit's
  content stamp and rebuilt the kit under each other, and their sessions
  failed. They were run again with the target's command, at most four
  sessions at a time, with the kit rebuilt once beforehand.
