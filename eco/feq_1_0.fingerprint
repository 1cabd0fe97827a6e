# Fingerprint of the final database of release 1.0 (run release-1): the checksum of the sorted list
# that flow/fingerprint.tcl writes (make fingerprint), one line for each instance with its master,
# place, orientation and status, and one for each net with its routed length. make compares the
# rebuilt 1.0 database with it before the ECO of release 1.1 runs.
sha256 033eefa255656acc34a63e25e39efd5bee715a8769ddd475a3c3a9028f4d061e
lines 134857
instances 82863
nets 51994
