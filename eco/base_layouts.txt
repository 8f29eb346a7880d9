# SHA-256 of release 1.3's final layouts, written by make eco-base-record from its release run
fe_slice/final.def 0b8b6e306d7c84680c9e6b5a822f75fb5a9899054bdb375942cd20cf2ec7ceb9
maduraite_fe/final.def 5ed93d57e8749021e18d38cc100874fad6c7869eaa3474a377a8ba4bc94835c4
