// Simulation model of the kit's flip-flop with asynchronous set and reset

module DFFASRHQNx1_ASAP7_75t_R (
    output reg QN,
    input      D,
    input      RESETN,
    input      SETN,
    input      CLK
);

    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!RESETN)
            QN <= 1'b1;
        else if (!SETN)
            QN <= 1'b0;
        else
            QN <= ~D;

endmodule
