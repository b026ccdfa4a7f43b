[[coverage.exclude]]
module = "dte_host_port"
text = ["end else if (grant) begin"]
reason = "reached only when the top's and a partition's synchronizers of core_rst_n take one of its edges a cycle apart, which the wire skew between them allows and RTL simulation from the ports cannot produce, since it drives both from one net at one instant. A READ or WRITE granted in that cycle finds req_host_ready already low and sets s2_granted. The traffic clear of that reset then clears s2_granted together with the order queue and the passed and served counts."
