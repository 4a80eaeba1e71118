# Power trial B: the clock tree's leaves take clusters of up to 30 sinks within 60 um, so that
# fewer leaf buffers and fewer levels above them are built
set cts_options {-sink_clustering_size 30 -sink_clustering_max_diameter 60}
