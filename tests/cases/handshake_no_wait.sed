# Bus interface that starts a request without waiting for the acknowledge to fall
s/ & ~request & ~acknowledge_sync & drain\[3\]/ \& ~request \& drain[3]/
