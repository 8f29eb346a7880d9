# SHA-256 of release 1.3's final layouts, written by make eco-base-record from its release run
fe_slice/final.def 0b8b6e306d7c84680c9e6b5a822f75fb5a9899054bdb375942cd20cf2ec7ceb9
maduraite_fe/final.def a1df3f2883b822508d8fba771f5c00deaeebc44fc38288761aca4de072a66d97
