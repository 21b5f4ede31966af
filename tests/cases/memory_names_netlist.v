// Flops of a widened memory of two elements of three bits, for scripts/memory_names.py's cases
module stream_engine ();
 DFFHQNx1_ASAP7_75t_L \u.stored[0][0]$_DFFE_PP_  ();
 DFFHQNx1_ASAP7_75t_L \u.stored[0][2]$_DFFE_PP_  ();
 DFFHQNx1_ASAP7_75t_L \u.stored[0][3]$_DFFE_PP_  ();
 DFFHQNx1_ASAP7_75t_L \u.stored[0][5]$_DFFE_PP_  ();
endmodule
