# ==============================================================================
# doc.patch    Start of frame TUSER in the interface
# ==============================================================================

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -40,7 +40,7 @@
 ``m_axis_tdata``      out   64    east   Six restored pixels
 ``m_axis_tvalid``     out   1     east   Output beat valid
 ``m_axis_tlast``      out   1     east   Last beat of an output row
-``m_axis_tuser``      out   1     east   First beat of a stripe
+``m_axis_tuser``      out   1     east   First beat of a frame
 ``m_axis_tready``     in    1     east   Output beat accepted
 ===================== ===== ===== ====== ====================================
 
@@ -95,7 +95,7 @@
 ========= ============== =====================================================
 63:56     tag            ``0x01``
 49:40     white level    Largest restored pixel value, ``W``. 0 selects 1023
-32        frame start    The stripe is the first of a frame
+32        frame start    The stripe is the first of a frame (Section 4)
 29:16     input rows     Rows of the stripe, ``H_in``, valid from 9 to 16383
 4:0       output width   Output beats a row, ``N``, valid from 1 to 20
 ========= ============== =====================================================
@@ -116,10 +116,11 @@
 fewer output rows. Rows of the stripe that have not arrived are never
 computed.
 
-The white level takes effect together with the geometry. Every pixel of the
-ending stripe is therefore limited by that stripe's own white level, also
-when its last rows are still being computed or are held by
-``m_axis_tready`` while the next GEOMETRY waits.
+The white level and the frame start bit take effect together with the
+geometry. Every pixel of the ending stripe is therefore limited by that
+stripe's own white level, and its beats carry the TUSER of that stripe's own
+frame start bit, also when its last rows are still being computed or are held
+by ``m_axis_tready`` while the next GEOMETRY waits.
 
 A GEOMETRY packet with an output width outside 1 to 20, or with fewer than 9
 input rows, also ends the current stripe but loads no geometry, and its frame
@@ -209,12 +210,19 @@
 
 Output row ``y`` of a stripe holds ``W_out`` restored pixels in ``N`` beats.
 Pixel ``k`` of beat ``j`` is column ``6j + k`` of the row, in bits
-``10k+9:10k``. Bits 63:60 are 0. ``m_axis_tlast`` is set on the last beat of
-every output row, and ``m_axis_tuser`` on the first beat of output row 0 of
-every stripe. Rows leave in order. A beat leaves as soon as its six pixels
-are computed, and every output row that is started is finished, also when
-its stripe is ended early by a GEOMETRY packet. A reset cuts the output row
-in progress, without its TLAST.
+``10k+9:10k``. Bits 63:60 are 0. Rows leave in order. A beat leaves as soon
+as its six pixels are computed, and every output row that is started is
+finished, also when its stripe is ended early by a GEOMETRY packet. A reset
+cuts the output row in progress, without its TLAST.
+
+``m_axis_tlast`` is set on the last beat of every output row, and
+``m_axis_tuser`` marks the start of a frame, as in the AXI4-Stream video
+convention. ``m_axis_tuser`` is set on the first beat of output row 0 of a
+stripe whose GEOMETRY had the frame start bit, whether or not the banks
+swapped at that GEOMETRY. It is 0 on every other beat, so a stripe without
+the frame start bit has no beat with ``m_axis_tuser`` set. A frame start
+stripe that is ended before its output row 0 leaves its frame with no marked
+beat.
 
 5 Processing order
 ==================
@@ -283,6 +291,7 @@
 ======================= ====================== ===============================
 Geometry (N, H_in)      GEOMETRY taking effect None loaded
 White level ``W``       GEOMETRY taking effect 0, which limits at 1023
+Frame start flag        GEOMETRY taking effect 0, never seen at a port
 Pending geometry and W  GEOMETRY header        None
 Row count               ROW written            0
 Active set valid        Bank swap              0
@@ -308,10 +317,10 @@
                                              leave first. Input stalls until
                                              they have left and any bank swap
                                              is done (Section 3.2)
-GEOMETRY with a new white level while rows   Those rows leave limited by the
-of the ending stripe are computed or held    old white level. The new level
-                                             applies from output row 0 of the
-                                             next stripe
+GEOMETRY with a new white level or frame     Those rows leave limited by the
+start bit while rows of the ending stripe    old white level and with the old
+are computed or held                         TUSER. The new values apply from
+                                             output row 0 of the next stripe
 Frame start GEOMETRY with a complete set,    The packets behind the GEOMETRY
 followed at once by WEIGHTS of a later set   wait until the swap is done, so
                                              they write the other bank
@@ -345,12 +354,20 @@
 wait there.
 
 Reset clears the control state (Section 7): packets in progress, the
-geometry and white level, the schedule, the output buffer and the set flags.
-It leaves the weight banks, the line buffers, the requantization registers
-and other datapath registers as they were. Bank 0, the next set after a
-reset, keeps its words, so a SCALES packet of 25 words completes it as
-Section 3.3 gives. The line buffers and the datapath registers are not
-visible before they have been written again. After a reset a set must be
-completed and a GEOMETRY with the frame start bit must take effect before
-any output is given. A GEOMETRY whose header was taken but which had not
-taken effect is lost in the reset, with its white level.
+geometry with its white level and frame start flag, the schedule, the output
+buffer and the set flags. It leaves the weight banks, the line buffers, the
+requantization registers and other datapath registers as they were. Bank 0,
+the next set after a reset, keeps its words, so a SCALES packet of 25 words
+completes it as Section 3.3 gives. The line buffers and the datapath
+registers are not visible before they have been written again. After a reset
+a set must be completed and a GEOMETRY with the frame start bit must take
+effect before any output is given. A GEOMETRY whose header was taken but
+which had not taken effect is lost in the reset, with its white level and
+frame start bit.
+
+The reset value of the frame start flag never reaches ``m_axis_tuser``. No
+set is active after a reset, and only a GEOMETRY with the frame start bit
+that swaps in a complete set makes one active. Every output row after a
+reset therefore follows such a GEOMETRY, which has loaded the flag. The
+four-state reset simulation checks that ``m_axis_tuser``, like the other
+control outputs, is never unknown after edge ``n + 3``.
