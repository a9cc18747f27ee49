// High in the first step of a formal run only.
module initial_step_source (
    output y
);

    assign y = $initstate;

endmodule
