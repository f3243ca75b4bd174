// Block sizes
package cmb_sizes;

    // Contexts a set in each partition, accepted 6 to 10
    localparam int ALLOCS = 8;

endpackage
