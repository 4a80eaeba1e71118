deliberate test bug: a read that found no free entry still goes after the granted build
--- a/rtl/txs_context_pipe.sv
+++ b/rtl/txs_context_pipe.sv
@@ -155,7 +155,7 @@
   // it waits one cycle at most, and a blocked read the next free entry; a read
   // waits for an owed build, and other events go after the build
   assign read_first = ~event_is_read | ~build_owed;
-  assign issue_event = event_ok & (((event_fresh | read_blocked) & read_first) | ~build_ok);
+  assign issue_event = event_ok & ((event_fresh & read_first) | ~build_ok);
   assign issue_build = build_ok & ~issue_event;
   assign issue = issue_event | issue_build;
 
