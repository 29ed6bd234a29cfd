# The spine's clk flops split into five chains and its three smaller
# domains take one chain each, which fills the eight scan ports.
set scan_chains 5
