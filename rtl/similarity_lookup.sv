// Similarity of an edge weight, entry weight of a 32-entry table of bytes
module similarity_lookup (
  input  logic [255:0] table_entries,
  input  logic [4:0]   weight,
  output logic [7:0]   similarity
);

  assign similarity = table_entries[8*weight +: 8];

endmodule
