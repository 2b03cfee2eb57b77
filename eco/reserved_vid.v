// Reserved VID term of the stage 5 drop flag, on the inverted outputs of the stage 4 descriptor registers.
module vlt_reserved_vid (
  input  old_drop,
  input  otag_valid_n,
  input  [11:0] otag_vid_n,
  input  itag_valid_n,
  input  [11:0] itag_vid_n,
  output new_drop
);

  assign new_drop = old_drop | (~otag_valid_n & ((otag_vid_n == 12'd0) | (~itag_valid_n & (itag_vid_n == 12'd0))));

endmodule
