--- a/model/puttyroot_model_pkg.sv
+++ b/model/puttyroot_model_pkg.sv
@@ -755,6 +755,12 @@
       return out;
     endfunction
 
+    // Interrupt cause recovered (revision A1): a frame corrected only with
+    // the outer code. A late frame is also uncorrectable, so it never counts.
+    static function bit sets_recovered(logic [63:0] status);
+      return !status[0] && (status[22:16] != '0 || status[30:24] != '0);
+    endfunction
+
   endclass
 
   // Interface for the testbench
@@ -816,4 +822,8 @@
     return out[512];
   endfunction
 
+  function automatic bit sets_recovered(logic [63:0] status);
+    return codec::sets_recovered(status);
+  endfunction
+
 endpackage
