Hand-off views of both levels
=============================

``make views THREADS=4`` ran on commit 85d3354 over a copy of the build of
commit 9b40f24, whose databases both levels' sign-off had read. Every stage of
the flow kept its database ("inputs unchanged" from synthesis to the stream at
both levels), so the tile's LEF and SS Liberty had the content that the top's
floorplan and placement stages had hashed. The first run took 3 min 22 s: 7 s
for each of the tile's SPEF files, 20 s for each of the top's, and 37 to 39 s
for each of the top's Liberty files. A second run kept every view.

The flow's own scripts served the top's abstract, which ``flow/abstract.tcl``
wrote in 6 s with ``LEVEL=pequin_rms`` (it cut the M6 blockage back from 32
pins). They did not serve its Liberty. ``flow/timing_view.tcl`` stops at TT,
because the top's settings give macro views at SS and FF only, and it would
have put the input driver into every arc, because the top's constraints set it
in every session. The views take the top's Liberty from
``flow/view_liberty.tcl`` instead, which names the tile's TT view, skips the
driver and reads the SPEF of its own corner.

Manifest
--------

::

   views_manifest: read 41 input checksums of build/signoff/pequin_rms/report.json (PASS)
   views_manifest: read 35 input checksums of build/signoff/ring_tile/report.json (PASS)
   views_manifest: ring_tile.lef 281099 bytes, read by pequin_rms (PASS)
   views_manifest: ring_tile_SS.lib 1447984 bytes, read by pequin_rms (PASS)
   views_manifest: ring_tile_TT.lib 1445318 bytes, read by pequin_rms (PASS)
   views_manifest: ring_tile_FF.lib 1443762 bytes, read by pequin_rms (PASS)
   views_manifest: pequin_rms.gds 119070808 bytes, pequin_rms read b36c8908d49e
   views_manifest: PASS (12 views)

=====================  ==============  ===========================================
View                   Bytes           Sign-off record
=====================  ==============  ===========================================
``ring_tile.gds``      34,606,162      same as read by both levels
``ring_tile.lef``      281,099         same as read by the top
``ring_tile_*.lib``    1,443,762 to    same as read by the top
                       1,447,984
``ring_tile.v``        2,905,106       not recorded
``ring_tile_*.spef``   40,051,879      not recorded
``ring_tile_*.sdc``    1,284 to        same as read by the tile
                       2,440
``pequin_rms.gds``     119,070,808     differs
``pequin_rms.lef``     873,278         not recorded
``pequin_rms_*.lib``   4,247,146 to    not recorded
                       4,261,301
``pequin_rms.v``       5,767,157       not recorded
``pequin_rms_*.spef``  80,127,342      not recorded
``pequin_rms_*.sdc``   2,109 to        same as read by the top
                       5,293
=====================  ==============  ===========================================

The top's stream differs from the one that sign-off read, because the final and
stream stages ran again after sign-off when a comment changed in an input of
the clock slew stage, and the stream writer stamps the date into the file. The
final database matches the sign-off record (a79ba91d). The two streams were not
compared, since the signed-off one was overwritten.

The three SPEF files of each level differ only in their date line. Against the
flow's ``6_final.spef``, each differs in the cell names of the instances that
the final stage swapped to SLVT after its extraction (73 lines for the tile's
21 swaps, 28 for the top's 14), and in nothing else.

Unchecked and open
------------------

The top's Liberty has no arcs for the 106 AXI4-Lite ports and ``irq``, and its
arcs at ``axi_aclk`` name ``axi_aclk`` as their related pin. OpenSTA warns on
reading it (``STA-1212 ... timing group from output port``, lines 1014 and 1034
of each file). The views were read back by OpenROAD (LEF 5,353 pins, 55.566 by
1,418.58 um, and the three Liberty files), but no design was timed against the
top's Liberty. The manifest's check was seen to fail on another tile Liberty in
the top's report, on an edited copy of a view and on a missing report
(``scripts/test_checks.sh views``, 4 cases as expected).
