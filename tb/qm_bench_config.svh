// Bench configuration

// Keep equal to the design's CIRCUITS parameter.
localparam int BENCH_CIRCUITS = 352;
