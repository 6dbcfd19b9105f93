.. ============================================================================
.. r07_white_level_eco.rst    White level ECO on the routed database
.. ============================================================================

=============================================
R07 White level ECO on the routed database
=============================================

The white level change was spliced into the routed database by
``flow/eco_white_level.tcl`` with cells from a fresh synthesis of the
patched RTL. On run 9's database the ECO routed its changed nets with 0
router violations. On run 13's database the splice and legalization
finished, and the route was still running when this record was written, so
no routed, extracted or signed-off figure of the ECO on run 13 exists yet.

The instance report of the splice on run 13's database begins as follows.
Every added, removed, resized or reconnected instance is listed in it with
its master and place.

.. code-block:: text

   White level ECO on build/eco/start/dre.odb (run 13)
   added 144, removed 21, resized 1, reconnected 33, spares renamed 21
   
   change       instance                                             master                       x (um)     y (um)  note
   added        u_parser/eco_0790                                    INVx1_ASAP7_75t_R           150.336     53.460  
   added        u_parser/eco_0819                                    INVx1_ASAP7_75t_R           165.078     41.040  
   added        u_parser/eco_0820                                    INVx1_ASAP7_75t_R           165.024     42.390  
   added        u_parser/eco_0821                                    INVx1_ASAP7_75t_R           166.374     44.280  
   renamed      u_parser/pending_white\[0\]$_SDFF_PP0_               SDFHx1_ASAP7_75t_R          126.144     48.330  spare u_parser/spare_sdfhx1_3; pins CLK, D
   renamed      u_parser/pending_white\[1\]$_SDFF_PP0_               SDFHx1_ASAP7_75t_R          124.308     49.140  spare u_parser/spare_sdfhx1_5; pins CLK, D, SI
   renamed      u_parser/pending_white\[2\]$_SDFF_PP0_               SDFHx1_ASAP7_75t_R          127.008     51.300  spare u_parser/spare_sdfhx1_8; pins CLK, D, SI
   renamed      u_parser/pending_white\[3\]$_SDFF_PP0_               SDFHx1_ASAP7_75t_R          125.442     52.110  spare u_parser/spare_sdfhx1_9; pins CLK, D
   renamed      u_parser/pending_white\[4\]$_SDFF_PP0_               SDFHx1_ASAP7_75t_R           95.418     52.920  spare u_parser/spare_sdfhx1_10; pins CLK, D, SI
   renamed      u_parser/pending_white\[5\]$_SDFF_PP0_               SDFHx1_ASAP7_75t_R          123.444     53.730  spare u_parser/spare_sdfhx1_11; pins CLK, D, SI

Not done. The ECO's whole sign-off run (equiv against the resynthesized
patched RTL, timing, [frozen] and goals), its own scripts and its hand-off
views.
