coupling_3: the split reading on the top's long runs
=====================================================

The top of ``make_signoff_5`` (commit ``0e7787d``, final DEF sha256 ``00e52105...``) passed
the coupling bound at twice the couplings but broke its split reading (twice on late paths,
none on early ones) on one endpoint, in ``func`` and ``capture``, at the top and flat::

  BROKEN top_func setup split: -6.1 ps, 1 endpoints, u_unload_reader.read_address[3]$_DFFE_PP_/QN to u_capture_2.u_sram.u_macro/addr_in[3]

This run found the cause on that path, tried five fixes on scratch builds of the top against
the unchanged tile (``build/trials/tA`` to ``tE``), and put the one that passes every judged
reading into the flow (commit ``1242694``). Every figure below is from ``make
crosstalk-bound`` on the build named, and every build started from the committed tree with
only the named setting added.

Cause
-----

The path at the slow corner, from a session with the top's SPEF read three ways (once, at
twice the couplings on every path, and split):

=======================================  ==========  ==========
Part of the path                         1x          split
=======================================  ==========  ==========
launching clock at the register          581.4 ps    615.4 ps
register to the SRAM pin                 595.5 ps    726.8 ps
capturing clock at the SRAM              1392.5 ps   1362.8 ps
clock reconvergence pessimism            26.5 ps     58.3 ps
slack                                    +157.1 ps   -6.1 ps
=======================================  ==========  ==========

Of the 163 ps that the path loses, 131 ps are in the data path and 32 ps in the clock. The
data path runs 255 um east along y = 76 um from the unload reader in the crossbar's region to
SRAM 2: the register's inverter (INVx3, fanout 6), then four repeaters that repair had left at
INVx2 in RVT about 80 um apart, then the address multiplexer (AO32x1) by the SRAM. Each of
these nets carries 2.3 to 7.7 fF of coupling, 30 to 40% of its load, and at twice the
couplings each INVx2 stage slows from 71 to 92 ps to 96 to 124 ps. Only the last net, into the
SRAM pin, was spaced: the spacing rule follows a link through repeaters, but the inverter's
fanout and the multiplexer end the link, and no piece of the run is as long as the 150 um of
the long-net rule. The next paths in the split reading were of the same kind: the unload
reader's address bit 4 into SRAMs 2 and 3 (+12.6 to +16.7 ps), a capture pointer into the
register file's read data (+8.1 ps, an INVx1 and three INVx2 over a long run) and the
configuration master's ``start`` into the capture pointers (+12.0 ps).

Trials
------

Worst slack in ps, ``func`` (``capture`` reads within 1 ps, ``shift`` keeps over 150 ps of
setup and has the same hold). The tile is the same build in every row (final DEF
``c9e05bad...``) and reads +138.6 ps split setup and +1.7 ps split hold throughout.

=======================================================  =====  ======  =======  =====  =====  =======
Top build                                                S 1x   S 2x    S split  H 1x   H 0x   H split
=======================================================  =====  ======  =======  =====  =====  =======
``make_signoff_5``                                       +83.9  +13.8   -6.1     +7.4   +7.5   +0.1
tA: spacing on the 4 worst paths into each capture SRAM  +85.9  -36.7   -37.0    +7.1   +7.5   +0.9
address and enable pin (133 nets more)
tB: spacing on every worst path of 150 um or more        +85.3  -66.7   -77.7    +7.4   +7.7   +4.1
(6,439 nets more, 7,581 spaced)
tC: drive on every worst path of 150 um or more          +58.8  -50.3   -50.4    +7.2   +7.2   -1.0
(2,074 repeaters, 36 gates)
tD: drive on every worst path of 100 um or more          +76.1  +37.6   +3.5     +7.3   +7.5   +1.9
(2,342 repeaters, 36 gates), chosen
tE: tD and a BUFx4 by capture SRAM outputs on those      +75.3  +35.2   +24.8    +7.2   +7.3   -3.6
paths (3 outputs)
=======================================================  =====  ======  =======  =====  =====  =======

Flat timing reads as the top alone in every row but for hold (flat +7.0 at 1x in every row,
and tB's split hold +2.6).

* **tA** spaced the nets of the four worst setup paths into each address, chip enable and
  write enable pin of the capture SRAMs. The capture SRAMs' pins left the ten worst
  endpoints of the split reading, but the route moved, and a register of the command
  crossing whose hold loop runs far out (``u_command_crossing.command_header[4]`` to itself,
  through a chain of inverters on long nets) broke at 2x.
* **tB** spaced the nets of the worst setup path into every endpoint where the path's pins lie
  150 um or more apart along it. Spacing on that many nets pushed wires onto longer routes,
  and the capture pointer's read-back run (an INVx1 and three INVx2, 11 to 24 fF a stage at
  2x) went to -77.7 ps. Spacing alone does not take the run's sensitivity away while its repeaters
  stay weak.
* **tC** and **tD** leave the spacing as it was and give drive to the runs
  (``coupling_drive.tcl``): on the worst setup path into each endpoint that runs at least
  ``COUPLING_DRIVE_PATH_LENGTH`` um along its pins at placement, every inverter or buffer
  that drives a net of 40 um or more (half perimeter) gets at least x4, and every other gate
  x2, in its own threshold voltage, before the hold repair and the spacing. From 150 um
  (tC) the command crossing's hold loop broke at 2x (bit 7, -50.3 ps), and a
  crossbar output into an input buffer's scan input broke split hold (-1.0 ps). From 100 um
  (tD) every judged reading passes.
* **tE** added to tD a buffer by each capture SRAM output that starts such a path with a net
  of 40 um or more, since tD's worst split setup path starts at SRAM 3's ``rd_out[43]``, which
  drives 69 fF (at 2x) to the unload FIFO's read multiplexer. At placement only three SRAM
  outputs were on such paths. Split setup rose to +24.8 ps, but a scan hop from a crossbar
  output into an input buffer's entry broke split hold (-3.6 ps), so tE was dropped and its
  code taken out again.

Chosen
------

The top now sets, as its ORFS settings take them::

  COUPLING_DRIVE_PATH_LENGTH = 100
  COUPLING_DRIVE_NET_LENGTH = 40
  COUPLING_DRIVE_REPEATER = 4
  COUPLING_DRIVE_GATE = 2

From the global routing log of the top::

  [INFO FLW-1035] drive of long runs: 4844 setup paths of 100 um or more, 2342 repeaters and 36 gates made stronger, worst setup 12.6 ps before, 43.7 after

The top built from the committed tree (``build/mbist_top``) is the same DEF to the byte as
tD (sha256 ``102ef381...``), and the tile is unchanged. On tD the unload reader's path into
SRAM 2 reads +176.1 ps at 1x and +81.2 ps split (from +157.1 and -6.1), and the worst
capture SRAM address pin in the split reading is SRAM 2's ``addr_in[7]`` at +31.0 ps. The
top has 4,844 long paths against 3,858 from 150 um, and 16 fewer cells than before
(28,820), with 60.7 um2 more cell area (4,967.8 against 4,907.1 um2, 1.2%) and fewer SLVT
cells (125 against 225). Setup at 1x fell from +83.9 to +76.1 ps at the top, on a path
between two input buffers' request registers (``g_input[2]`` to ``g_input[1]``); why that
path lost 7.8 ps was not traced.

The chosen top's SPEF holds 11.500 pF of coupling against 68.929 pF to ground (14.3% of the
whole, against 13.7% before), and the tile's is unchanged. The top's 20 nets with the
largest share of coupling, among nets of at least 5 fF (``build/xtalk/crosstalk_bound.txt``
of ``signoff_top_6``, which lists their neighbours too), are the capture pointers and
configuration address, the crossbar outputs of banks 2 and 3, the unload FIFO's words and
the gates after them, and the command crossing's hold loop (``_33631_``):

=======  =====  =====  ================================  ===========================================
Net      fF     Share  Layers (um)                       Driven by
=======  =====  =====  ================================  ===========================================
net806   10.86  78.3%  M2 2.5, M4 42.3                   ``u_capture_2.pointer[1]/QN``
net3012  8.73   73.5%  M4 46.3                           ``g_bank[2].u_crossbar.out_record[116]/QN``
_00060_  15.57  72.1%  M2 5.2, M4 67.5                   ``u_unload_fifo.g_slot[0].word[7]/QN``
net8785  8.07   71.3%  M4 44.1                           ``u_config_master.cfg_addr[7]/QN``
net7959  12.87  70.3%  M2 1.0, M3 4.0, M4 62.6           ``u_unload_fifo.g_slot[1].word[20]/QN``
net8389  15.88  69.7%  M2 76.4, M3 6.6                   gate _23929_
_14438_  7.78   69.4%  M4 46.1                           ``g_bank[2].u_crossbar.out_record[42]/QN``
_00125_  14.23  69.2%  M2 17.0, M3 2.4, M4 58.9          ``u_unload_fifo.g_slot[2].word[8]/QN``
_04253_  7.31   69.1%  M2 1.1, M4 31.4                   ``u_config_master.tile_rdata[117]/QN``
net1761  10.99  68.9%  M3 3.1, M4 46.8, M5 1.2           ``u_tile_0/rec_data[115]``
net5991  26.28  68.7%  M4 31.4, M5 1.0, M6 81.5          gate _33631_
_00162_  15.57  67.4%  M3 2.1, M6 76.0                   ``u_unload_fifo.g_slot[3].word[13]/QN``
net2798  11.20  67.1%  M2 1.1, M3 1.2, M4 59.0           ``g_bank[2].u_crossbar.out_record[9]/QN``
net3217  13.29  67.0%  M3 6.9, M4 62.8                   ``g_bank[3].u_crossbar.out_record[50]/QN``
_14511_  9.26   67.0%  M4 50.1                           ``g_bank[2].u_crossbar.out_record[115]/QN``
net8421  15.19  66.9%  M2 1.1, M3 2.9, M4 78.9           gate _23951_
net8406  14.80  66.4%  M2 6.2, M4 68.8                   gate _23909_
_10620_  13.14  66.2%  M2 1.7, M4 65.1                   gate _23952_
net4604  10.85  65.7%  M3 4.7, M4 2.9, M6 43.8           ``g_bank[3].u_crossbar.out_record[115]/QN``
net3308  15.95  65.7%  M2 4.4, M4 15.4, M5 1.0, M6 57.6  ``g_bank[3].u_crossbar.out_record[73]/QN``
=======  =====  =====  ================================  ===========================================

Both levels of the chosen layouts passed sign-off whole, and every project check passed on
them, the coupling bound among them (``signoff_top_6``).

Not done or not checked
-----------------------

* The chosen build keeps only +3.5 ps of split setup and +1.9 ps of split hold. The
  previous record showed that the top's figures jump between builds that differ in little,
  and tA and tC each broke a path that the build before had passed. A change upstream of the
  top's global route can move these figures by tens of ps either way.
* The worst split setup path of the chosen top starts at capture SRAM 3's read data
  (``rd_out[43]``) and ends in the unload FIFO in the crossbar's region. The SRAM's own
  output drives that run, so ``coupling_drive.tcl`` can't give it drive. A buffer by the
  SRAM's pin took it to +24.8 ps in tE, where another path broke split hold.
* The drive is chosen from placement's estimates with the couplings counted once. It is not
  a timing repair against the split reading, which only the routed layout gives.
* The tile was left without the drive setting, since it passes every reading.
* Glitch noise and timing windows stay out of the bound, as in crosstalk_1.
