--- a/tb/l1pf_tb.sv
+++ b/tb/l1pf_tb.sv
@@ -6884,28 +6884,110 @@
     set_epoch(256);
   endtask
 
-  initial begin
+  // RUNS
+  // Each run is a process of its own, started only where +test names it (workload where none
+  // does). With every run in one process the simulator inlines all their tasks into that
+  // process, and optimizing it took most of the bench's 37-minute conversion; apart, the
+  // processes convert in about a minute and run the same steps in the same order.
+  function automatic bit selected(string name);
+    string chosen = "workload";
+    void'($value$plusargs("test=%s", chosen));
+    return chosen == name;
+  endfunction
+
+  task automatic begin_run();
     $timeformat(-9, 1, " ns", 0);
     model.trace = verbose;
     start_up();
     strict = 1;
-    case (test_name)
-      "workload": run_workload();
-      "latency":  begin run_latency(); flagged_window_duplicates(); end
-      "stride":   run_stride();
-      "pair":     begin run_pair(); conflict_three(); end
-      "spatial":  begin run_spatial(); pattern_readback(); end
-      "blocked":  run_blocked();
-      "scale":    begin run_scale(); scale_sustained(); end
-      "credit":   begin run_credit(); credit_counts(); drop_rates(); narrow_pairs(); end
-      "reset":    begin run_reset(); reset_with_acknowledge(); end
-      "regs":     begin run_regs(); clear_with_transfers(); end
-      "stream":   begin run_stream(); narrow_streams(); end
-      "accuracy": begin run_accuracy(); buffer_orders(); end
-      "repairs":  run_repairs();
-      default:    fail({"unknown test ", test_name});
-    endcase
+  endtask
+
+  initial if (selected("workload")) begin
+    begin_run();
+    run_workload();
+    finish_run();
+  end
+
+  initial if (selected("latency")) begin
+    begin_run();
+    run_latency(); flagged_window_duplicates();
+    finish_run();
+  end
+
+  initial if (selected("stride")) begin
+    begin_run();
+    run_stride();
+    finish_run();
+  end
+
+  initial if (selected("pair")) begin
+    begin_run();
+    run_pair(); conflict_three();
+    finish_run();
+  end
+
+  initial if (selected("spatial")) begin
+    begin_run();
+    run_spatial(); pattern_readback();
+    finish_run();
+  end
+
+  initial if (selected("blocked")) begin
+    begin_run();
+    run_blocked();
+    finish_run();
+  end
+
+  initial if (selected("scale")) begin
+    begin_run();
+    run_scale(); scale_sustained();
+    finish_run();
+  end
+
+  initial if (selected("credit")) begin
+    begin_run();
+    run_credit(); credit_counts(); drop_rates(); narrow_pairs();
+    finish_run();
+  end
+
+  initial if (selected("reset")) begin
+    begin_run();
+    run_reset(); reset_with_acknowledge();
+    finish_run();
+  end
+
+  initial if (selected("regs")) begin
+    begin_run();
+    run_regs(); clear_with_transfers();
     finish_run();
   end
 
+  initial if (selected("stream")) begin
+    begin_run();
+    run_stream(); narrow_streams();
+    finish_run();
+  end
+
+  initial if (selected("accuracy")) begin
+    begin_run();
+    run_accuracy(); buffer_orders();
+    finish_run();
+  end
+
+  initial if (selected("repairs")) begin
+    begin_run();
+    run_repairs();
+    finish_run();
+  end
+
+  initial
+    if (!selected("workload") && !selected("latency") && !selected("stride") && !selected("pair")
+        && !selected("spatial") && !selected("blocked") && !selected("scale") && !selected("credit")
+        && !selected("reset") && !selected("regs") && !selected("stream") && !selected("accuracy")
+        && !selected("repairs")) begin
+      begin_run();
+      fail({"unknown test ", test_name});
+      finish_run();
+    end
+
 endmodule
