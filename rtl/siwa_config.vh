// Siwa-PVF sizing

// Number of vertex candidates (8 to 32, a multiple of 4)
`define SIWA_K 32
