--- a/constraints/slc_func.sdc
+++ b/constraints/slc_func.sdc
@@ -52,15 +52,16 @@
 set_input_delay {*}$core_arrival -max 3.3 $big_wheel
 set_input_delay {*}$core_arrival -min 0.0 $big_wheel
 
+# Pin-move revision: the ports face west across the notch
 set small_wheel [get_ports {sw_strobe sw_bcid* sw_frame*}]
-set_input_delay {*}$core_arrival -max 3.3 $small_wheel
+set_input_delay {*}$core_arrival -max 4.4 $small_wheel
 set_input_delay {*}$core_arrival -min 0.0 $small_wheel
 
 # ----------------------------------------------------------------------------
 # core_clk: candidate output
 # ----------------------------------------------------------------------------
 set candidates [get_ports {cand_strobe cand_bcid* cand_error cand_frame*}]
-set_output_delay {*}$core_arrival -max 3.0 $candidates
+set_output_delay {*}$core_arrival -max 4.2 $candidates
 set_output_delay {*}$core_arrival -min 0.0 $candidates
 
 # ----------------------------------------------------------------------------
