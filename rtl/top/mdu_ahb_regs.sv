// AHB-Lite register block of the unit on the fabric clock.
module mdu_ahb_regs
  import mdu_pkg::*;
(
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        ahb_sel,
  input  logic [7:0]  ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready_in,
  output logic        ahb_ready_out,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,
  output logic        pred_en,
  output logic        cnt_clear,        // one hclk cycle
  output logic        bist_start,       // one hclk cycle
  input  logic [31:0] bist_status,      // hclk copies of core-domain values
  input  logic [31:0] fwd_count,
  input  logic [31:0] rpl_count,
  input  logic [31:0] viol_count
);

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_BIST_CTRL = 3'd2;
  localparam logic [2:0] REG_BIST_STATUS = 3'd3;
  localparam logic [2:0] REG_FWD_COUNT = 3'd4;
  localparam logic [2:0] REG_RPL_COUNT = 3'd5;
  localparam logic [2:0] REG_VIOL_COUNT = 3'd6;

  logic       transfer;
  logic       access_ok;
  logic       read_phase;
  logic       write_phase;
  logic [2:0] phase_reg;
  logic       error_first;
  logic       error_second;

  // ADDRESS PHASE
  assign transfer = ahb_sel & ahb_ready_in & ahb_trans[1];
  assign access_ok = (ahb_size == 3'd2) && (ahb_addr[1:0] == 2'd0) && (ahb_addr[7:2] <= 6'd6);

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      read_phase <= 1'b0;
      write_phase <= 1'b0;
      phase_reg <= '0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
      if (ahb_ready_in) begin
        read_phase <= transfer & access_ok & ~ahb_write;
        write_phase <= transfer & access_ok & ahb_write;
        phase_reg <= ahb_addr[4:2];
        error_first <= transfer & ~access_ok;
      end else begin
        error_first <= 1'b0;
      end
    end
  end

  // ERROR RESPONSE
  assign ahb_ready_out = ~error_first;
  assign ahb_resp = error_first | error_second;

  // WRITE DATA PHASE
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      pred_en <= 1'b1;
      cnt_clear <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      cnt_clear <= 1'b0;
      bist_start <= 1'b0;
      if (write_phase && ahb_ready_in) begin
        if (phase_reg == REG_CTRL) begin
          pred_en <= ahb_wdata[0];
          cnt_clear <= ahb_wdata[1];
        end
        if (phase_reg == REG_BIST_CTRL) begin
          bist_start <= ahb_wdata[0];
        end
      end
    end
  end

  // READ DATA PHASE
  always_comb begin
    ahb_rdata = '0;
    if (read_phase) begin
      case (phase_reg)
        REG_ID:          ahb_rdata = AHB_ID;
        REG_CTRL:        ahb_rdata = {31'b0, pred_en};
        REG_BIST_STATUS: ahb_rdata = bist_status;
        REG_FWD_COUNT:   ahb_rdata = fwd_count;
        REG_RPL_COUNT:   ahb_rdata = rpl_count;
        REG_VIOL_COUNT:  ahb_rdata = viol_count;
        default:         ahb_rdata = '0;
      endcase
    end
  end

endmodule
