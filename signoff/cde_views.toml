# views
# The hand-off views committed for the release (make views-copy: views/ for
# release 1.6, views/release_2.0/ for the 64-lane derivative,
# views/release_1.5/ to views/release_1.2/ for those releases,
# views/release_1.1/ for releases 1.0 and 1.1) against those that
# make views has just written from the routed layout.
[[rebuilt]]
committed = "$views/cde.lef"
built = "build/views/cde.lef"

[[rebuilt]]
committed = "$views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "$views/*.sdc"
built = "build/views/*.sdc"
