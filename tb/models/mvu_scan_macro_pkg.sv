// Count of macro clock edges with an enable not held off, kept by the shift models

package mvu_scan_macro_pkg;
    int enabled_edges = 0;
endpackage
