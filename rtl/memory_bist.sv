// March C- sequencer for all ten SRAM macros.
//
// A start holds the pipeline reset, waits until it is in place, then switches
// the macros to their BIST ports with every memory enable low for a few
// cycles on each side of the change. The march runs one operation per cycle
// over addresses 0 to 511 on the shared bus, the collars compare read data,
// and we keep their fail bits as BIST_FAIL once the last compare has landed.

module memory_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_start,
  input  logic       pipe_held,
  input  logic [9:0] bist_fail,
  output logic       bist_busy,
  output logic       bist_done,
  output logic [9:0] bist_result,

  output logic       bist_enable,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [8:0] bist_addr,
  output logic       bist_pattern,
  output logic       bist_check,
  output logic       bist_clear
);

  // Quiet cycles around each change of bist_enable. The collar adds a
  // register stage in front of the macro, so four quiet cycles on the bus
  // leave at least two at the macro pins.
  localparam logic [2:0] GUARD_LAST = 3'd3;

  // The last compare lands in the collar's fail flop four cycles after we
  // present the read, and we keep one cycle of margin before sampling it.
  localparam logic [2:0] DRAIN_LAST = 3'd5;

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_WAIT_HELD,
    BIST_ENTER,
    BIST_SETTLE,
    BIST_MARCH,
    BIST_DRAIN,
    BIST_LEAVE
  } bist_state_t;

  bist_state_t state_reg;
  logic [2:0]  count_reg;
  logic [2:0]  element_reg;
  logic [8:0]  address_reg;
  logic        second_reg;
  logic        bist_enable_reg;
  logic        bist_done_reg;
  logic [9:0]  bist_result_reg;

  logic        bus_men_reg;
  logic        bus_wen_reg;
  logic        bus_ren_reg;
  logic [8:0]  bus_addr_reg;
  logic        bus_pattern_reg;
  logic        bus_check_reg;
  logic        bus_clear_reg;

  logic        op_read;
  logic        read_expect;
  logic        op_value;
  logic        address_done;
  logic        descending;
  logic        element_done;

  // current operation
  assign op_read      = element_reg == 3'd5 || (element_reg != 3'd0 && !second_reg);
  assign read_expect  = element_reg == 3'd2 || element_reg == 3'd4;
  assign op_value     = read_expect ^ second_reg;
  assign address_done = element_reg == 3'd0 || element_reg == 3'd5 || second_reg;
  assign descending   = element_reg == 3'd3 || element_reg == 3'd4;
  assign element_done = descending ? address_reg == 9'd0 : address_reg == 9'd511;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_reg       <= BIST_IDLE;
      count_reg       <= '0;
      element_reg     <= '0;
      address_reg     <= '0;
      second_reg      <= 1'b0;
      bist_enable_reg <= 1'b0;
      bist_done_reg   <= 1'b0;
      bist_result_reg <= '0;
    end else begin
      case (state_reg)
        BIST_IDLE: begin
          if (bist_start) begin
            state_reg       <= BIST_WAIT_HELD;
            bist_done_reg   <= 1'b0;
            bist_result_reg <= '0;
          end
        end
        BIST_WAIT_HELD: begin
          count_reg <= '0;
          if (pipe_held) begin
            state_reg <= BIST_ENTER;
          end
        end
        BIST_ENTER: begin
          count_reg <= count_reg + 3'd1;
          if (count_reg == GUARD_LAST) begin
            state_reg       <= BIST_SETTLE;
            count_reg       <= '0;
            bist_enable_reg <= 1'b1;
          end
        end
        BIST_SETTLE: begin
          count_reg   <= count_reg + 3'd1;
          element_reg <= '0;
          address_reg <= '0;
          second_reg  <= 1'b0;
          if (count_reg == GUARD_LAST) begin
            state_reg <= BIST_MARCH;
            count_reg <= '0;
          end
        end
        BIST_MARCH: begin
          if (!address_done) begin
            second_reg <= 1'b1;
          end else begin
            second_reg <= 1'b0;
            if (!element_done) begin
              address_reg <= descending ? address_reg - 9'd1 : address_reg + 9'd1;
            end else if (element_reg == 3'd5) begin
              state_reg <= BIST_DRAIN;
            end else begin
              element_reg <= element_reg + 3'd1;
              address_reg <= (element_reg == 3'd2 || element_reg == 3'd3) ? 9'd511 : 9'd0;
            end
          end
        end
        BIST_DRAIN: begin
          count_reg <= count_reg + 3'd1;
          if (count_reg == DRAIN_LAST) begin
            state_reg       <= BIST_LEAVE;
            count_reg       <= '0;
            bist_enable_reg <= 1'b0;
            bist_result_reg <= bist_fail;
          end
        end
        default: begin
          count_reg <= count_reg + 3'd1;
          if (count_reg == GUARD_LAST) begin
            state_reg     <= BIST_IDLE;
            count_reg     <= '0;
            bist_done_reg <= 1'b1;
          end
        end
      endcase
    end
  end

  // bus registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_men_reg     <= 1'b0;
      bus_wen_reg     <= 1'b0;
      bus_ren_reg     <= 1'b0;
      bus_addr_reg    <= '0;
      bus_pattern_reg <= 1'b0;
      bus_check_reg   <= 1'b0;
      bus_clear_reg   <= 1'b0;
    end else begin
      bus_men_reg     <= state_reg == BIST_MARCH;
      bus_wen_reg     <= state_reg == BIST_MARCH && !op_read;
      bus_ren_reg     <= state_reg == BIST_MARCH && op_read;
      bus_addr_reg    <= address_reg;
      bus_pattern_reg <= op_value;
      bus_check_reg   <= state_reg == BIST_MARCH && op_read;
      bus_clear_reg   <= state_reg == BIST_ENTER && count_reg == 3'd0;
    end
  end

  assign bist_busy    = state_reg != BIST_IDLE;
  assign bist_done    = bist_done_reg;
  assign bist_result  = bist_result_reg;
  assign bist_enable  = bist_enable_reg;
  assign bist_men     = bus_men_reg;
  assign bist_wen     = bus_wen_reg;
  assign bist_ren     = bus_ren_reg;
  assign bist_addr    = bus_addr_reg;
  assign bist_pattern = bus_pattern_reg;
  assign bist_check   = bus_check_reg;
  assign bist_clear   = bus_clear_reg;

endmodule
