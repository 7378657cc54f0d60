diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -267,10 +267,12 @@
 beat, as if that beat had carried ``in_rec_last``. Its result is given with
 ``res_error`` set, and the rest of the source's record is dropped up to and
 including the beat with ``in_rec_last``. A beat accepted in the same clock as
-the abort takes effect belongs to the record before the abort. An abort while
-no record is begun only stops the engine, so a repeated abort never drops a
-good record. A record that has been cut is no longer begun while its remaining
-beats are dropped.
+the abort takes effect, at the edge that clears ``RUN``, belongs to the record
+before the abort. From that edge ``in_ready`` is high only while the rest of a
+record is dropped, so no record begins after an abort until ``RUN`` is set
+again. An abort while no record is begun only stops the engine, so a
+repeated abort never drops a good record. A record that has been cut is no
+longer begun while its remaining beats are dropped.
 
 After a main reset, the input drops beats up to and including the next beat
 with ``in_rec_last``, unless the start command that follows says that the
@@ -287,7 +289,9 @@
 
 The engine runs while ``CTRL.RUN`` is 1. When ``RUN`` is cleared, the record
 in progress is completed, and ``in_ready`` then falls at the record boundary.
-A record whose first beat is accepted before ``in_ready`` falls is completed.
+If no record is begun and no beats are being dropped, ``in_ready`` is low from
+the edge that clears ``RUN``. A record whose first beat is accepted before
+``in_ready`` falls is completed.
 The engine is idle when ``RUN`` is 0, no record is begun, and every column
 has left the pipeline, including the counter write-back. ``STATUS.IDLE``
 shows it. Once it reads 1, the engine stays idle, and memory commands are
