# Fill unit with one comment reworded and its logic unchanged
s|^  // Grant one word a cycle\. Level 0 goes first because a beat never waits\.$|  // Grant one word in each cycle. Level 0 goes first because a beat never waits.|
