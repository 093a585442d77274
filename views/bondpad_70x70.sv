// ----------------------------------------------------------------
// bondpad_70x70.sv  Behavioural model of the passive bond pad
// ----------------------------------------------------------------

module bondpad_70x70 (
  input wire pad
);

endmodule
