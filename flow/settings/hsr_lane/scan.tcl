set scan_chains 2
