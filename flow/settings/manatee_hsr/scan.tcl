# eight chains, each a spine segment ahead of one of the lanes' chains
set scan_chains 8
