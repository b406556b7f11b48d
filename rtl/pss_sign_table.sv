// ============================================================================
// pss_sign_table.sv
// PSS sign table written by scripts/gen_tables.py, do not hand-edit
// ============================================================================

module pss_sign_table (
  input  logic [7:0] index,
  output logic [2:0] real_negative,
  output logic [2:0] imaginary_negative
);

  // One bit vector per sign, indexed by time. A case table becomes a ROM
  // in synthesis, which then absorbs the registers behind it and renames
  // them, so the equivalence check loses their partners.
  localparam logic [255:0] REAL_NEGATIVE_0      = 256'h00e1ff078019f8e61ffdfe7c663c318fe31878cc7cff7ff0ce3f3003c1ff0e01;
  localparam logic [255:0] REAL_NEGATIVE_1      = 256'he38c01ec67870061e798606383e6003ff800cf838c0c33cf0c01c3cc6f00638f;
  localparam logic [255:0] REAL_NEGATIVE_2      = 256'h380f3999e1fe439ffcf9c61ff07018fc7e301c1ff0c73e7ff384ff0f3339e039;
  localparam logic [255:0] IMAGINARY_NEGATIVE_0 = 256'h00467007719f863f863e38071cff6380fc72018e3fc7073c073c0ce23fe33bfe;
  localparam logic [255:0] IMAGINARY_NEGATIVE_1 = 256'h3300f03fe707e38198cfdc7e3ffcfe6633018007038819ccfc703e3007e1fe66;
  localparam logic [255:0] IMAGINARY_NEGATIVE_2 = 256'hf1c7cefe02198807c1c00efffc618600ff3cf380011ff8f83fdccf7f011838e0;

  assign real_negative[0]      = REAL_NEGATIVE_0[index];
  assign real_negative[1]      = REAL_NEGATIVE_1[index];
  assign real_negative[2]      = REAL_NEGATIVE_2[index];
  assign imaginary_negative[0] = IMAGINARY_NEGATIVE_0[index];
  assign imaginary_negative[1] = IMAGINARY_NEGATIVE_1[index];
  assign imaginary_negative[2] = IMAGINARY_NEGATIVE_2[index];

endmodule
