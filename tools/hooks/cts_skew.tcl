# laypnr's tree builder spends skew on data paths unless -max_skew bounds it
lappend tree_options -max_skew $clock_skew_limit
