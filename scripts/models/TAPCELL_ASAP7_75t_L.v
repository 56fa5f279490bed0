// Tap cell model

module TAPCELL_ASAP7_75t_L ();
endmodule
