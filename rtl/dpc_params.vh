// Vidalia-DPC build parameters

// Terms per cell: 1 switching, 2 rise and fall, 3 rise, fall and static
`define DPC_TERMS 3
