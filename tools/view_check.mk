VIEW_CHECK_ROUTER := laypnr -threads 4 -exit
