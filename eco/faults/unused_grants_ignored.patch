deliberate test bug: a request head is taken against the class's credits alone, as if its source
held a grant, so a TLP beyond its grant takes a credit that another source holds as a grant.
--- a/build/corrected/source/rtl/ordering_engine.sv
+++ b/build/corrected/source/rtl/ordering_engine.sv
@@ -434,9 +434,9 @@
       clear_second[class_code] = ~posted_waiting[0] | (posted_known[0] & second_before_posted[class_code]);
       clear_after[class_code] = ~posted_waiting[1] | (posted_known[1] & before_posted[class_code][1]);
 
-      first_ok[class_code] = head_valid[class_code][0] & request_for_one[class_code] & clear_first[class_code];
-      second_ok[class_code] = head_valid[class_code][1] & request_for_two[class_code] & clear_second[class_code];
-      after_ok[class_code] = head_valid[class_code][0] & request_for_one[class_code] & clear_after[class_code];
+      first_ok[class_code] = head_valid[class_code][0] & credit_for_one[class_code] & clear_first[class_code];
+      second_ok[class_code] = head_valid[class_code][1] & credit_for_two[class_code] & clear_second[class_code];
+      after_ok[class_code] = head_valid[class_code][0] & credit_for_one[class_code] & clear_after[class_code];
     end
   end
 
