# nothing is excluded: every line and branch of the partition is reached
