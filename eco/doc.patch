# ==============================================================================
# doc.patch    White level in the interface and the specification
# ==============================================================================

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -94,7 +94,7 @@
 Bits      Field          Meaning
 ========= ============== =====================================================
 63:56     tag            ``0x01``
-49:40     white level    Reserved. Software writes 0, and the design ignores it
+49:40     white level    Largest restored pixel value, ``W``. 0 selects 1023
 32        frame start    The stripe is the first of a frame
 29:16     input rows     Rows of the stripe, ``H_in``, valid from 9 to 16383
 4:0       output width   Output beats a row, ``N``, valid from 1 to 20
@@ -102,7 +102,9 @@
 
 The output width is ``W_out = 6 N`` pixels and the input width is
 ``W_in = W_out + 8`` columns, so the widest stripe has 128 input and 120
-output columns. A stripe gives ``H_in - 8`` output rows.
+output columns. A stripe gives ``H_in - 8`` output rows. The white level
+limits every output pixel of the stripe as Section 6 gives, and a field of 0
+keeps the full range of 0 to 1023.
 
 A GEOMETRY packet acts on its header beat and ends the current stripe. The
 DRE finishes every output row
@@ -114,11 +116,18 @@
 fewer output rows. Rows of the stripe that have not arrived are never
 computed.
 
+The white level takes effect together with the geometry. Every pixel of the
+ending stripe is therefore limited by that stripe's own white level, also
+when its last rows are still being computed or are held by
+``m_axis_tready`` while the next GEOMETRY waits.
+
 A GEOMETRY packet with an output width outside 1 to 20, or with fewer than 9
 input rows, also ends the current stripe but loads no geometry, and its frame
 start bit is ignored. Like a valid one, it holds the input until the last
 output beat of the ending stripe has left. Every ROW packet is then dropped
-until a valid GEOMETRY packet has taken effect.
+until a valid GEOMETRY packet has taken effect. The white level of such a
+packet is loaded but can never be seen, because the next valid GEOMETRY
+replaces it before any output row.
 
 3.3 Weight sets and bank swap
 -----------------------------
@@ -260,7 +269,8 @@
 
 ``A_l[y][x][o] = r``, so every activation into L2 to L4 is 0 to 127, and
 ``A_4`` is the signed residual. Output pixel ``x`` of output row ``y`` is
-``A0[y+4][x+4] + A_4[y][x][0]``, saturated to 0 and 1023.
+``A0[y+4][x+4] + A_4[y][x][0]``, saturated to 0 and 1023, and then limited
+to ``min(pixel, W)`` by the stripe's white level ``W`` when ``W`` is not 0.
 
 7 Software state
 ================
@@ -272,7 +282,8 @@
 Register                Set by                 Reset value
 ======================= ====================== ===============================
 Geometry (N, H_in)      GEOMETRY taking effect None loaded
-Pending geometry        GEOMETRY header        None
+White level ``W``       GEOMETRY taking effect 0, which limits at 1023
+Pending geometry and W  GEOMETRY header        None
 Row count               ROW written            0
 Active set valid        Bank swap              0
 Next set complete       SCALES with 25 words   0
@@ -297,6 +308,10 @@
                                              leave first. Input stalls until
                                              they have left and any bank swap
                                              is done (Section 3.2)
+GEOMETRY with a new white level while rows   Those rows leave limited by the
+of the ending stripe are computed or held    old white level. The new level
+                                             applies from output row 0 of the
+                                             next stripe
 Frame start GEOMETRY with a complete set,    The packets behind the GEOMETRY
 followed at once by WEIGHTS of a later set   wait until the swap is done, so
                                              they write the other bank
@@ -330,10 +345,12 @@
 wait there.
 
 Reset clears the control state (Section 7): packets in progress, the
-geometry, the schedule, the output buffer and the set flags. It leaves the
-weight banks, the line buffers, the requantization registers and other
-datapath registers as they were. Bank 0, the next set after a reset, keeps
-its words, so a SCALES packet of 25 words completes it as Section 3.3 gives.
-The line buffers and the datapath registers are not visible before they have
-been written again. After a reset a set must be completed and a GEOMETRY
-with the frame start bit must take effect before any output is given.
+geometry and white level, the schedule, the output buffer and the set flags.
+It leaves the weight banks, the line buffers, the requantization registers
+and other datapath registers as they were. Bank 0, the next set after a
+reset, keeps its words, so a SCALES packet of 25 words completes it as
+Section 3.3 gives. The line buffers and the datapath registers are not
+visible before they have been written again. After a reset a set must be
+completed and a GEOMETRY with the frame start bit must take effect before
+any output is given. A GEOMETRY whose header was taken but which had not
+taken effect is lost in the reset, with its white level.
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -32,8 +32,9 @@
 rounding right shift). ReLU is always applied in L1 to L3 and is selected by
 a bit of the word in L4, whose signed output is the residual. The restored
 pixel is the luma at the same position plus the residual, clamped to 0 and
-1023. Packets, fields, arithmetic and the ordering rules are specified in
-*DRE interface*, which is the reference for the testbench and the model.
+1023 and then limited to the stripe's white level (Section 11). Packets,
+fields, arithmetic and the ordering rules are specified in *DRE interface*,
+which is the reference for the testbench and the model.
 
 2 Interfaces
 ============
@@ -80,6 +81,7 @@
 ``dre_mac_array``       8 lanes by P pixels, 24-bit accumulators         29,000
 ``dre_requant``         Shadow sums, L4 lane sum, 8 requantization lanes 16,000
 ``dre_residual``        Skip read, add and clamp, six-pixel packing      500
+``dre_white_clamp``     Limit of the restored pixel at the white level   30
 ``dre_stream_out``      East-edge skid buffer                            300
 ``dre_sequencer``       Layer, row and group schedule, interlocks        900
 ======================= ================================================ ========
@@ -405,15 +407,51 @@
 ----------------
 
 After freeze the residual add clamps to a programmable white level, held in
-the reserved 10-bit field of the GEOMETRY header, instead of 1023. A field
-value of 0 selects 1023, so software that writes the field as 0 keeps the
-frozen behaviour. The white level is held with the other pending GEOMETRY
-fields and takes effect with them, after the last output row of the current
-stripe. The change is an ECO on the frozen routed database, with outline,
-pins and macro placement unchanged. Its register is built from spare SDFH
-flip-flops that are already on the scan chains and a spare clock gate, so
-the chain lengths stay as frozen. Its sign-off configuration is
-``signoff/dre_eco.toml``.
+bits 49:40 of the GEOMETRY header, instead of 1023. A field value of 0
+selects 1023, so software that writes the field as 0 keeps the frozen
+behaviour. The change is an ECO on the frozen routed database, with outline,
+pins and macro placement unchanged. Its RTL and tests are kept as patches to
+the frozen sources, and the build applies them to a copy.
+
+The registers and the clamp are given in the following table.
+
+============================== ============== ==========================================
+Instance                       Size           Function
+============================== ============== ==========================================
+``u_parser.pending_white``     10 flip-flops  Field of the last GEOMETRY header, loaded
+                                              with the other pending fields, reset to 0
+``u_residual.white_level``     10 flip-flops  Active white level, loaded from
+                                              ``pending_white`` when the geometry is
+                                              applied, reset to 0
+``u_residual.u_white_gate``    1 clock gate   Gate of ``white_level``, enabled by reset
+                                              or the stripe start
+``u_residual.u_white_clamp``   Logic          ``min(pixel, white_level)``, or the pixel
+                                              when ``white_level`` is 0
+============================== ============== ==========================================
+
+The clamp sits between the existing add and clamp and the ``sum_pixel``
+register, so the frozen logic before it is unchanged and the ECO cuts in
+only at the D inputs of ``sum_pixel``. The parser applies a pending geometry
+(the stripe start) only when the sequencer is idle with every received row
+scheduled and the output path is idle. The output path is idle when
+``sum_valid`` is 0, no pixel waits in the packing registers and both the
+output queue and the east skid buffer are empty. The sequencer leaves its
+last L4 pass only after the residual unit has registered the row end, which
+comes with or after the last pixel of the row. Every pixel of the ending
+stripe has therefore passed ``sum_pixel`` before ``white_level`` changes,
+and no pixel of the next stripe reaches the clamp before its own rows have
+arrived.
+
+The layout ECO takes the 20 new flip-flops from the spare SDFH pools, which
+are already on the scan chains, 10 by the parser and 10 by the residual
+unit. ``u_white_gate`` is a spare clock gate of the residual pool, and
+``pending_white`` shares the parser's pending clock gate, so the chain
+lengths stay as frozen.
+
+The enable of ``u_white_gate`` is the stripe start, which the parser at the
+west edge forms from the idle state of the residual unit and the skid buffer
+at the east edge. That path crosses the die twice within one cycle and ends
+at a clock gate, so it is the timing risk of the ECO.
 
 11.2 Start of frame on TUSER
 ----------------------------
