# Fill unit whose assertion on successive level 2 pixels fails at the first one
s|^      assert (!(g_level\[2\]\.produced && produced_level_2))$|      assert (!g_level[2].produced)|
