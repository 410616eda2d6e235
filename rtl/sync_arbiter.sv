// Picks the next lane to serve: the one that has waited longest among the
// ready lanes, and the lowest lane among those that became ready in one cycle.
// An age matrix records, for every pair of waiting lanes, which arrived first.
module sync_arbiter #(
    parameter int NUM_LANES = 4,
    parameter int LANE_BITS = 3
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 soft_rst,
    input  logic [NUM_LANES-1:0] ready,
    output logic                 grant_valid,
    output logic [LANE_BITS-1:0] grant_lane
);

    // older[j][i]: lane i has waited longer than lane j
    logic [NUM_LANES-1:0] waiting;
    logic [NUM_LANES-1:0] older [NUM_LANES];
    logic [NUM_LANES-1:0] arrival;

    assign arrival = ready & ~waiting;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= '0;
            for (int j = 0; j < NUM_LANES; j++) begin
                older[j] <= '0;
            end
        end else if (soft_rst) begin
            waiting <= '0;
        end else begin
            waiting <= ready;
            for (int j = 0; j < NUM_LANES; j++) begin
                for (int i = 0; i < NUM_LANES; i++) begin
                    if (arrival[j]) begin
                        older[j][i] <= (i != j) && (waiting[i] || (arrival[i] && i < j));
                    end else if (arrival[i]) begin
                        older[j][i] <= 1'b0;
                    end
                end
            end
        end
    end

    // A lane is eligible once it has been ready for a full cycle
    logic [NUM_LANES-1:0] eligible;
    assign eligible = ready & waiting;

    always_comb begin
        grant_valid = 1'b0;
        grant_lane  = '0;
        for (int j = NUM_LANES - 1; j >= 0; j--) begin
            if (eligible[j] && (eligible & older[j]) == '0) begin
                grant_valid = 1'b1;
                grant_lane  = LANE_BITS'(j);
            end
        end
    end

endmodule
