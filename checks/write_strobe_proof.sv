// ============================================================================
// write_strobe_proof.sv : write strobe of the sidelobe merge mutant, for sby
// ============================================================================

// The mutant holds merge at 1 in the select of write_q alone, so its write
// strobe is 1 in every cycle with no read and no accepted write. It must
// equal the true strobe in every cycle in which a macro is enabled.
module write_strobe_mutant (
  input logic       clk,
  input logic       rst_n,
  input logic       read,
  input logic       accept,
  input logic [3:0] enable_q,
  input logic       write_q
);

  logic mutant_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mutant_write <= 1'b0;
    end else begin
      mutant_write <= !read && !accept;
    end
  end

  always @* begin
    if (enable_q != '0) assert (mutant_write == write_q);
  end

endmodule

bind cor_sidelobe write_strobe_mutant u_mutant (.*);

// Any read data, so that the proof holds whatever the macros return
module cor_sram_128x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  (* anyseq *) logic [63:0] data;

  assign rdata = data;

endmodule
