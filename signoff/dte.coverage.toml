[[coverage.exclude]]
module = "dte_host_port"
text = ["end else if (grant) begin"]
reason = "not reachable from the ports. A READ or WRITE is granted only while the port's response order queue of 4 has space, and every request in the partition's host queue of 4 (the registered take included) holds an order entry until its response reaches the host output register. Both quiesce flops follow the same resets through equal synchronizers, and a core reset of the stated minimum length clears both queues before its release. So req_host_ready is high whenever grant is, and s2_granted never sets."
