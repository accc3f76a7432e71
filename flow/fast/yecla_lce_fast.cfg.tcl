# Layout settings of release 2.0, read over 1.1's and 1.4's
