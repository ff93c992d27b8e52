# REGISTER ARRAYS
# The slang frontend makes a memory of every unpacked array, and the memory
# pass of 'synth' widens one that is written whole into a single word, so its
# flip-flops took names the RTL lacks (batch_bound[0][12] of a 3 x 6 array).
# Arrays with write ports are mapped to word registers here, before 'synth', so
# each flip-flop keeps its RTL word and bit. The reciprocal ROMs are left alone.
memory_collect
memory_map t:\$mem_v2 r:WR_PORTS=0 %d
