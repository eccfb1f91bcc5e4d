// Age compare of a ROB tag against a reference tag.
module mdu_slice_tag_age
  import mdu_pkg::*;
(
  input  logic [TAG_W-1:0] tag,
  input  logic [TAG_W-1:0] reference,
  output logic             younger     // tag is younger than reference
);

  logic same_wrap;
  logic index_greater;
  logic index_less;

  assign same_wrap = tag[TAG_W-1] == reference[TAG_W-1];
  assign index_greater = tag[TAG_W-2:0] > reference[TAG_W-2:0];
  assign index_less = tag[TAG_W-2:0] < reference[TAG_W-2:0];
  assign younger = same_wrap ? index_greater : index_less;

endmodule
