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

  typedef enum logic [3:0] {
    BUDGET_IDLE,
    BUDGET_SUM_LOW,
    BUDGET_SUM_MIDDLE,
    BUDGET_SUM_HIGH,
    BUDGET_NEED_LOW,
    BUDGET_NEED_MIDDLE,
    BUDGET_NEED_HIGH,
    BUDGET_COMPARE_LOW,
    BUDGET_COMPARE_HIGH,
    BUDGET_DECIDE,
    BUDGET_CHARGE_LOW,
    BUDGET_CHARGE_HIGH,
    BUDGET_MANIFEST_LOW,
    BUDGET_MANIFEST_HIGH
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

  // GROUP COST AND NEED
  // A group is four pages of 32 lines, so its cost is 128 line costs and four program
  // costs. The need adds the reserve and one manifest program. The sums are 40 bits
  // wide, so they never wrap, and are formed 16 bits a cycle with the carry held in a flop.
  logic [39:0] line_part;
  logic [39:0] program_part;
  logic [39:0] group_cost;
  logic [32:0] fixed_part;
  logic [39:0] need;
  logic        cost_carry;
  logic        fixed_carry;
  logic        need_carry;
  logic [16:0] cost_low;
  logic [16:0] cost_middle;
  logic [7:0]  cost_high;
  logic [16:0] fixed_low;
  logic [16:0] fixed_middle;
  logic [16:0] need_low;
  logic [16:0] need_middle;
  logic [7:0]  need_high;

  assign line_part = {1'b0, line_cost_q, 7'd0};
  assign program_part = {6'd0, program_cost_q, 2'd0};

  assign cost_low = {1'b0, line_part[15:0]} + {1'b0, program_part[15:0]};
  assign cost_middle = {1'b0, line_part[31:16]} + {1'b0, program_part[31:16]} + {16'd0, cost_carry};
  assign cost_high = line_part[39:32] + program_part[39:32] + {7'd0, cost_carry};
  assign fixed_low = {1'b0, reserve_q[15:0]} + {1'b0, program_cost_q[15:0]};
  assign fixed_middle = {1'b0, reserve_q[31:16]} + {1'b0, program_cost_q[31:16]} + {16'd0, fixed_carry};
  assign need_low = {1'b0, group_cost[15:0]} + {1'b0, fixed_part[15:0]};
  assign need_middle = {1'b0, group_cost[31:16]} + {1'b0, fixed_part[31:16]} + {16'd0, need_carry};
  assign need_high = group_cost[39:32] + {7'd0, fixed_part[32]} + {7'd0, need_carry};

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (step >= BUDGET_SUM_LOW && step <= BUDGET_NEED_HIGH),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    case (step)
      BUDGET_SUM_LOW: begin
        group_cost[15:0] <= cost_low[15:0];
        cost_carry <= cost_low[16];
        fixed_part[15:0] <= fixed_low[15:0];
        fixed_carry <= fixed_low[16];
      end
      BUDGET_SUM_MIDDLE: begin
        group_cost[31:16] <= cost_middle[15:0];
        cost_carry <= cost_middle[16];
        fixed_part[32:16] <= fixed_middle;
      end
      BUDGET_SUM_HIGH: begin
        group_cost[39:32] <= cost_high;
      end
      BUDGET_NEED_LOW: begin
        need[15:0] <= need_low[15:0];
        need_carry <= need_low[16];
      end
      BUDGET_NEED_MIDDLE: begin
        need[31:16] <= need_middle[15:0];
        need_carry <= need_middle[16];
      end
      BUDGET_NEED_HIGH: begin
        need[39:32] <= need_high;
      end
      default: ;
    endcase
  end

  // CHECK
  // The comparison is made before anything is subtracted. The energy left is below 2^32,
  // so any need with a bit above 31 set fails.
  logic [16:0] compare_low;
  logic [16:0] compare_high;
  logic        compare_borrow;
  logic        covered;

  assign compare_low = {1'b0, energy_left[15:0]} - {1'b0, need[15:0]};
  assign compare_high = {1'b0, energy_left[31:16]} - {1'b0, need[31:16]} - {16'd0, compare_borrow};

  always_ff @(posedge clk) begin
    if (step == BUDGET_COMPARE_LOW) begin
      compare_borrow <= compare_low[16];
    end
    if (step == BUDGET_COMPARE_HIGH) begin
      covered <= !compare_high[16] && need[39:32] == 8'd0;
    end
  end

  // CHARGES
  // A pass leaves the group cost below the energy left. The manifest charge stops at zero.
  // Each charge is formed a half word at a time and written back whole.
  logic [16:0] group_low;
  logic [16:0] group_high;
  logic [16:0] program_low;
  logic [16:0] program_high;
  logic [15:0] charge_low;
  logic        charge_borrow;
  logic        manifest_pending;

  assign group_low = {1'b0, energy_left[15:0]} - {1'b0, group_cost[15:0]};
  assign group_high = {1'b0, energy_left[31:16]} - {1'b0, group_cost[31:16]} - {16'd0, charge_borrow};
  assign program_low = {1'b0, energy_left[15:0]} - {1'b0, program_cost_q[15:0]};
  assign program_high = {1'b0, energy_left[31:16]} - {1'b0, program_cost_q[31:16]} - {16'd0, charge_borrow};

  always_ff @(posedge clk) begin
    if (step == BUDGET_CHARGE_LOW) begin
      charge_low <= group_low[15:0];
      charge_borrow <= group_low[16];
    end
    if (step == BUDGET_MANIFEST_LOW) begin
      charge_low <= program_low[15:0];
      charge_borrow <= program_low[16];
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= BUDGET_IDLE;
      energy_left <= 32'd0;
      check_done <= 1'b0;
      check_pass <= 1'b0;
      manifest_pending <= 1'b0;
    end else begin
      check_done <= 1'b0;
      if (manifest_charge) begin
        manifest_pending <= 1'b1;
      end
      if (budget_start) begin
        step <= BUDGET_SUM_LOW;
        energy_left <= energy;
        manifest_pending <= 1'b0;
      end else begin
        case (step)
          BUDGET_IDLE: begin
            if (manifest_pending) begin
              step <= BUDGET_MANIFEST_LOW;
              manifest_pending <= manifest_charge;
            end else if (check_request && !check_done) begin
              step <= BUDGET_COMPARE_LOW;
            end
          end
          BUDGET_SUM_LOW:      step <= BUDGET_SUM_MIDDLE;
          BUDGET_SUM_MIDDLE:   step <= BUDGET_SUM_HIGH;
          BUDGET_SUM_HIGH:     step <= BUDGET_NEED_LOW;
          BUDGET_NEED_LOW:     step <= BUDGET_NEED_MIDDLE;
          BUDGET_NEED_MIDDLE:  step <= BUDGET_NEED_HIGH;
          BUDGET_NEED_HIGH:    step <= BUDGET_IDLE;
          BUDGET_COMPARE_LOW:  step <= BUDGET_COMPARE_HIGH;
          BUDGET_COMPARE_HIGH: step <= BUDGET_DECIDE;
          BUDGET_DECIDE: begin
            if (covered) begin
              step <= BUDGET_CHARGE_LOW;
            end else begin
              step <= BUDGET_IDLE;
              check_done <= 1'b1;
              check_pass <= 1'b0;
            end
          end
          BUDGET_CHARGE_LOW: step <= BUDGET_CHARGE_HIGH;
          BUDGET_CHARGE_HIGH: begin
            step <= BUDGET_IDLE;
            energy_left <= {group_high[15:0], charge_low};
            check_done <= 1'b1;
            check_pass <= 1'b1;
          end
          BUDGET_MANIFEST_LOW: step <= BUDGET_MANIFEST_HIGH;
          BUDGET_MANIFEST_HIGH: begin
            step <= BUDGET_IDLE;
            energy_left <= program_high[16] ? 32'd0 : {program_high[15:0], charge_low};
          end
          default: step <= BUDGET_IDLE;
        endcase
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      charge_in_range: assert (!(step == BUDGET_CHARGE_HIGH && group_high[16]));
    end
  end

endmodule
