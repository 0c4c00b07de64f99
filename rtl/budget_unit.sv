// Hold-up energy budget: group check before each group of pages and the manifest charge.
module budget_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CONFIGURATION
  input  logic [31:0] energy,
  input  logic [31:0] reserve,
  input  logic [31:0] line_cost,
  input  logic [31:0] program_cost,

  // REQUESTS
  input  logic        budget_start,
  input  logic        check_request,
  output logic        check_done,
  output logic        check_pass,
  input  logic        manifest_charge,
  output logic [31:0] energy_left
);

  typedef enum logic [2:0] {
    BUDGET_IDLE,
    BUDGET_GROUP_COST,
    BUDGET_FIXED_PART,
    BUDGET_NEED,
    BUDGET_COMPARE,
    BUDGET_CHARGE,
    BUDGET_MANIFEST
  } budget_step_t;

  budget_step_t step;

  // VAULT COPY OF THE REGISTERS
  logic [31:0] reserve_q;
  logic [31:0] line_cost_q;
  logic [31:0] program_cost_q;
  logic        copy_clk;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (budget_start),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    reserve_q <= reserve;
    line_cost_q <= line_cost;
    program_cost_q <= program_cost;
  end

  // BYTE ADDER
  // Every sum is 40 bits wide, so none can wrap, and is formed a byte per cycle by one
  // 8-bit adder whose operands come straight from flops. Both operands shift down through
  // it and the result bytes enter at the top of the first. A difference adds the inverted
  // operand with a carry in of one, and its carry out is then set when nothing was borrowed.
  // An operation takes a cycle to load, five to add and one to hand over its result.
  logic [39:0] first;
  logic [39:0] second;
  logic        carry;
  logic        subtract;
  logic        loading;
  logic        adding;
  logic [2:0]  byte_index;
  logic [8:0]  byte_sum;
  logic        finished;

  assign byte_sum = {1'b0, first[7:0]} + {1'b0, second[7:0] ^ {8{subtract}}} + {8'd0, carry};
  assign finished = step != BUDGET_IDLE && !loading && !adding;

  // NEXT OPERATION
  // The group cost and the need are formed once a vault, the compare and the charge once a
  // group. The comparison is made before anything is subtracted, and a group is charged
  // only when it passes.
  budget_step_t next_step;
  logic         starting;
  logic         manifest_pending;

  always_comb begin
    next_step = step;
    if (step == BUDGET_IDLE) begin
      if (manifest_pending) begin
        next_step = BUDGET_MANIFEST;
      end else if (check_request && !check_done) begin
        next_step = BUDGET_COMPARE;
      end
    end else if (finished) begin
      case (step)
        BUDGET_GROUP_COST: next_step = BUDGET_FIXED_PART;
        BUDGET_FIXED_PART: next_step = BUDGET_NEED;
        BUDGET_COMPARE:    next_step = carry ? BUDGET_CHARGE : BUDGET_IDLE;
        default:           next_step = BUDGET_IDLE;
      endcase
    end
  end

  assign starting = (step == BUDGET_IDLE || finished) && next_step != BUDGET_IDLE;

  // OPERAND SOURCES
  // The sources are chosen by flops set as an operation starts, so that the wide load
  // multiplexers hang off flops. The need adds the group cost to the fixed part that the
  // operation before left in place.
  logic [2:0] first_source;
  logic [3:0] second_source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      adding <= 1'b0;
      byte_index <= 3'd0;
      first_source <= 3'd0;
      second_source <= 4'd0;
      subtract <= 1'b0;
    end else begin
      adding <= loading || (adding && byte_index != 3'd4);
      if (loading) begin
        byte_index <= 3'd0;
      end else if (adding) begin
        byte_index <= byte_index + 3'd1;
      end

      if (budget_start) begin
        loading <= 1'b1;
        adding <= 1'b0;
        first_source <= 3'b001;
        second_source <= 4'b0001;
        subtract <= 1'b0;
      end else if (starting) begin
        loading <= 1'b1;
        first_source[0] <= 1'b0;
        first_source[1] <= next_step == BUDGET_FIXED_PART;
        first_source[2] <= next_step == BUDGET_COMPARE || next_step == BUDGET_CHARGE || next_step == BUDGET_MANIFEST;
        second_source[0] <= 1'b0;
        second_source[1] <= next_step == BUDGET_FIXED_PART || next_step == BUDGET_MANIFEST;
        second_source[2] <= next_step == BUDGET_NEED || next_step == BUDGET_CHARGE;
        second_source[3] <= next_step == BUDGET_COMPARE;
        subtract <= next_step == BUDGET_COMPARE || next_step == BUDGET_CHARGE || next_step == BUDGET_MANIFEST;
      end else begin
        loading <= 1'b0;
        first_source <= 3'd0;
        second_source <= 4'd0;
      end
    end
  end

  // ADDER REGISTERS
  logic        adder_clk;
  logic [39:0] group_cost;
  logic [39:0] need;

  clock_gate u_adder_gate (
    .clk         (clk),
    .enable      (loading || adding),
    .test_enable (scan_en),
    .gated_clk   (adder_clk)
  );

  always_ff @(posedge adder_clk) begin
    if (first_source[0]) begin
      first <= {1'b0, line_cost_q, 7'd0};
    end else if (first_source[1]) begin
      first <= {8'd0, reserve_q};
    end else if (first_source[2]) begin
      first <= {8'd0, energy_left};
    end else if (adding) begin
      first <= {byte_sum[7:0], first[39:8]};
    end

    if (second_source[0]) begin
      second <= {6'd0, program_cost_q, 2'd0};
    end else if (second_source[1]) begin
      second <= {8'd0, program_cost_q};
    end else if (second_source[2]) begin
      second <= group_cost;
    end else if (second_source[3]) begin
      second <= need;
    end else begin
      second <= {8'd0, second[39:8]};
    end

    carry <= loading ? subtract : byte_sum[8];
  end

  // GROUP COST AND NEED
  // A group is four pages of 32 lines, so its cost is 128 line costs and four program
  // costs. The need adds the reserve and one manifest program.
  logic group_cost_clk;
  logic need_clk;

  clock_gate u_group_cost_gate (
    .clk         (clk),
    .enable      (finished && step == BUDGET_GROUP_COST),
    .test_enable (scan_en),
    .gated_clk   (group_cost_clk)
  );

  always_ff @(posedge group_cost_clk) begin
    group_cost <= first;
  end

  clock_gate u_need_gate (
    .clk         (clk),
    .enable      (finished && step == BUDGET_NEED),
    .test_enable (scan_en),
    .gated_clk   (need_clk)
  );

  always_ff @(posedge need_clk) begin
    need <= first;
  end

  // ENERGY LEFT
  // A pass leaves the group cost below the energy left. The manifest charge stops at zero.
  logic energy_clk;

  clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (budget_start || (finished && (step == BUDGET_CHARGE || step == BUDGET_MANIFEST))),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_left <= 32'd0;
    end else if (budget_start) begin
      energy_left <= energy;
    end else if (carry) begin
      energy_left <= first[31:0];
    end else begin
      energy_left <= 32'd0;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= BUDGET_IDLE;
      check_done <= 1'b0;
      check_pass <= 1'b0;
      manifest_pending <= 1'b0;
    end else begin
      check_done <= 1'b0;
      if (budget_start) begin
        step <= BUDGET_GROUP_COST;
        manifest_pending <= 1'b0;
      end else begin
        step <= next_step;
        if (step == BUDGET_IDLE && next_step == BUDGET_MANIFEST) begin
          manifest_pending <= manifest_charge;
        end else if (manifest_charge) begin
          manifest_pending <= 1'b1;
        end
        if (finished && step == BUDGET_COMPARE && !carry) begin
          check_done <= 1'b1;
          check_pass <= 1'b0;
        end
        if (finished && step == BUDGET_CHARGE) begin
          check_done <= 1'b1;
          check_pass <= 1'b1;
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      charge_in_range: assert (!(finished && step == BUDGET_CHARGE && !carry));
    end
  end

endmodule
