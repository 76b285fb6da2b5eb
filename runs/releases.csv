release,commit,run,revision,level,gds_sha256
1.0,292123018153cbb1806ba863cc35c715589ccd2d,033,base,sync_chain,b5fab244a75851089de432ea156b0a9826ff9d6f784044e2e47b2771899c8948
1.0,292123018153cbb1806ba863cc35c715589ccd2d,033,base,prutah_sync,13e26f7283695aac286e05d2097e72ca9c1f427956710d799ec3a0fd45fe80bc
1.0,292123018153cbb1806ba863cc35c715589ccd2d,033,eco,sync_chain,954ad966506f356fd1bca9a713f64287d6ba7c6b6116ebb52e535526e0895c99
1.0,292123018153cbb1806ba863cc35c715589ccd2d,033,eco,prutah_sync,eb62315252a0fa0f97cad8ee687de87a04dc106d52734c03f1cd32d660d21158
