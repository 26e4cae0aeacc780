# register arrays
# Every array becomes one flop per word here. Left as memories, synthesis merges adjacent words into wide
# rows and moves read registers into the ports, and the flops then no longer carry the RTL's names.
memory -nowiden -nordff
