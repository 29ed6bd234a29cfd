set macro_lefs {}
set macro_libs [dict create slow {} typical {} fast {}]
