# SHA-256 of release 1.3's final layouts, written by make eco-base-record from its release run
fe_slice/final.def 0b8b6e306d7c84680c9e6b5a822f75fb5a9899054bdb375942cd20cf2ec7ceb9
maduraite_fe/final.def 4b27d000279339f9685b2c5a6f039cc5a9e472bdb0d7249a03d74598b890277c
