deliberate test bug: reads keep going ahead of the builds they owe
--- a/rtl/txs_context_pipe.sv
+++ b/rtl/txs_context_pipe.sv
@@ -154,7 +154,7 @@
   // Give an event that met no contention the slot ahead of a build, so that
   // it waits one cycle at most, and a blocked read the next free entry; a read
   // waits for an owed build, and other events go after the build
-  assign read_first = ~event_is_read | ~build_owed;
+  assign read_first = 1'b1;
   assign issue_event = event_ok & (((event_fresh | read_blocked) & read_first) | ~build_ok);
   assign issue_build = build_ok & ~issue_event;
   assign issue = issue_event | issue_build;
